import argparse
import csv
import os
import re
from collections import Counter, defaultdict

from check_bus_hops import BUSES, Hops, scope_of
from layout import CheckError, Design, kit_lefs, plain

STAGES = {"groute": "global routes", "route": "detailed routes"}
CUT_ORDER = ["middle 1", "station 3", "middle 4", "station 6", "middle 7", "station 9", "row end"]
ROW_PART = re.compile(r"^u_depth_ring/u_row(\d)_(station\d|tap\d|rowend|col\d)/")
RING_WEST = re.compile(r"^u_ingress/u_ring_west/")
WRITE = re.compile(r"/wr_data_out\b|/wd_in\b|^u_ingress/ring_wr_data\b")
DROP = re.compile(r"^u_depth_ring/u_drop\d/")
READ = re.compile(r"/data_out\b|/rd_out\b|^u_depth_ring/u_row\d_tap\d/_")


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def ends(field):
    return [plain(end) for end in field.split()] if field else []


def unit_of(end):
    # the unit is the top-level instance, and for the ring its row part or drop station
    if end.startswith("PIN/"):
        return "ports"
    parts = end.split("/")
    if len(parts) < 3:
        return "top level"
    if parts[0] == "u_depth_ring":
        row = ROW_PART.match(end)
        return f"u_depth_ring row {row.group(1)}" if row else f"u_depth_ring/{parts[1]}"
    return parts[0]


def main_unit(names):
    counts = Counter(unit_of(name) for name in names)
    return counts.most_common(1)[0][0] if counts else "none"


class NetClass:
    # scan inputs are left out when a net is told by its ends, since the chains are stitched by place and join
    # registers of different rows and units
    def __init__(self, record):
        self.name = record["net"]
        self.sources = ends(record["sources"])
        self.sinks = ends(record["sinks"])
        self.box = tuple(float(record[key]) for key in ("x0", "y0", "x1", "y1"))
        self.clock = record["type"] == "CLOCK"
        functional_sinks = [end for end in self.sinks if not end.endswith("/SI")]
        self.scan = bool(self.sinks) and not functional_sinks
        functional = self.sources + functional_sinks
        self.rows = {int(ROW_PART.match(end).group(1)) for end in functional if ROW_PART.match(end)}
        self.drop = any(DROP.match(end) for end in functional)
        if self.rows or any(RING_WEST.match(end) for end in functional):
            if any(WRITE.search(end) for end in functional):
                self.bus = "write"
            elif any(READ.search(end) for end in functional):
                self.bus = "read"
            else:
                self.bus = "command"
        else:
            self.bus = None
        self.source_unit = main_unit(self.sources)
        self.sink_unit = main_unit(functional_sinks or self.sinks)

    def group(self, row):
        if self.clock:
            return "clock"
        if self.scan:
            return "scan chains"
        if self.drop:
            return "drop"
        if self.bus and (row in self.rows or not self.rows):
            return self.bus
        if self.bus:
            return "other rows"
        return "other"


def cut_key(record):
    return int(record["row"]), CUT_ORDER.index(record["cut"]), record["layer"]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def percent(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "none free"


# capacity at the cuts

def capacity_table(capacity, crossings):
    wires = Counter()
    for record in crossings:
        wires[(int(record["row"]), record["cut"], record["layer"])] += int(record["wires"])
    rows = []
    for record in sorted(capacity, key=cut_key):
        key = (int(record["row"]), record["cut"], record["layer"])
        router_blocked = int(record["router_usage"]) - wires[key]
        taken = sum(int(record[kind]) for kind in ("supply", "macro", "cell", "blockage"))
        rows.append([record["row"], record["cut"], record["x_um"], record["layer"], record["tracks"],
                     record["supply"], int(record["macro"]) + int(record["cell"]), record["blockage"],
                     record["soft_blockages"], int(record["tracks"]) - taken, record["through_free"] or "",
                     record["router_capacity"], router_blocked, wires[key]])
    return rows


# demand at the cuts

def demand(crossings, classes):
    table = defaultdict(Counter)
    units = defaultdict(Counter)
    for record in crossings:
        row = int(record["row"])
        key = (row, record["cut"], record["layer"])
        net = classes[record["net"]]
        group = net.group(row)
        count = int(record["wires"])
        table[key][group] += count
        table[key]["nets"] += 1
        if group in ("other", "scan chains"):
            units[key][net.source_unit] += count
    return table, units


def demand_rows(capacity, table):
    free = {(int(record["row"]), record["cut"], record["layer"]):
            int(record["tracks"]) - sum(int(record[kind]) for kind in ("supply", "macro", "cell", "blockage"))
            for record in capacity}
    rows = []
    for key in sorted(free, key=lambda key: (key[0], CUT_ORDER.index(key[1]), key[2])):
        counts = table.get(key, Counter())
        bus = counts["write"] + counts["read"] + counts["command"]
        total = sum(count for group, count in counts.items() if group != "nets")
        rows.append([key[0], key[1], key[2], free[key], counts["write"], counts["read"], counts["command"], bus,
                     counts["drop"], counts["other rows"], counts["clock"], counts["scan chains"], counts["other"],
                     total, counts["nets"], percent(total, free[key])])
    return rows


def unit_rows(units, names):
    rows = []
    for key in sorted(units, key=lambda key: (key[0], CUT_ORDER.index(key[1]), key[2])):
        counts = units[key]
        rows.append([key[0], key[1], key[2]] + [counts.get(name, 0) for name in names]
                    + [sum(count for name, count in counts.items() if name not in names)])
    return rows


def traffic_rows(crossings, classes, row_spans, limit):
    # other nets over the rows, by the units at their two ends, with where their pins lie against the ring
    flows = defaultdict(lambda: {"nets": set(), "cuts": Counter(), "places": Counter()})
    for record in crossings:
        row = int(record["row"])
        net = classes[record["net"]]
        if net.group(row) not in ("other", "scan chains"):
            continue
        flow = flows[(net.source_unit, net.sink_unit)]
        if net.name not in flow["nets"]:
            flow["nets"].add(net.name)
            flow["places"][pin_place(net.box, row_spans)] += 1
        flow["cuts"][f"{row} {record['cut']}"] += int(record["wires"])
    rows = []
    for (source, sink), flow in sorted(flows.items(), key=lambda item: -sum(item[1]["cuts"].values()))[:limit]:
        cuts = ", ".join(f"{cut} ({count})" for cut, count in flow["cuts"].most_common(3))
        places = ", ".join(f"{count} {place}" for place, count in flow["places"].most_common())
        rows.append([source, sink, len(flow["nets"]), sum(flow["cuts"].values()), cuts, places])
    return rows


def pin_place(box, row_spans):
    ring_low = min(low for low, _ in row_spans.values())
    x0, y0, x1, y1 = box
    if y1 < ring_low:
        return "with every pin south of the ring"
    if y0 >= ring_low:
        return "with every pin in the ring"
    return "with pins in and south of the ring"


# hops

def hop_class(driver, load, load_pin):
    driver_scope = scope_of(driver)
    if driver_scope == "u_source_buffer":
        return "source read"
    if driver_scope in ("u_cost_unit", "u_record_buffer", "u_egress"):
        return "decision"
    if "/u_drop" in plain(load) or "/u_drop" in plain(driver) or scope_of(load) == "u_compound":
        return "drop"
    end = plain(load)
    match = re.match(r"u_depth_ring/u_row(\d)_", end) or re.match(r"u_depth_ring/u_row(\d)_", plain(driver))
    row = match.group(1) if match else "?"
    if load_pin.startswith("wd_in") or "/wr_data_out" in end:
        return f"row {row} write"
    if "/data_out" in end:
        return f"row {row} read"
    return f"row {row} command"


def chain_lengths(design, hops, load, load_pin, net, previous):
    # routed length and the sum of pin-to-pin distances along the chain of repeaters and gates that a hop runs through
    routed = 0.0
    chain = 0.0
    end = (load, load_pin)
    while True:
        step = previous[net]
        start = design.driver.get(net)
        length = hops.route_length(net, start, end)
        if length is None:
            raise CheckError(f"hop to {plain(load)}/{load_pin} has a net without wires")
        routed += length
        first = design.pin_point(*start)
        last = design.pin_point(*end)
        chain += abs(first[0] - last[0]) + abs(first[1] - last[1])
        if step is None:
            return routed, chain
        net, cell, cell_pin = step
        end = (cell, cell_pin)


def hop_lengths(design, routed):
    # each hop as (placed distance, distance along its chain, routed length, name, east-west distance); the chain
    # and the routed length only when routed
    hops = Hops(design)
    pairs = {}
    for bus, scopes in BUSES.items():
        for driver_scope, load_scope in scopes:
            pairs.setdefault(driver_scope, []).append(load_scope)
    lengths = defaultdict(list)
    for instance in design.layout.components:
        driver_scope = scope_of(instance)
        if driver_scope not in pairs or hops.kind(instance) not in ("register", "macro"):
            continue
        for pin in hops.sources(instance):
            found, previous = hops.endpoints(instance, pin)
            start = design.pin_point(instance, pin)
            for load, load_pin, net in found:
                load_scope = f"PIN/{load_pin}" if load == "PIN" else scope_of(load)
                if not any(load_scope.startswith(scope) for scope in pairs[driver_scope]):
                    continue
                end = design.pin_point(load, load_pin)
                distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
                routed_length, chain = chain_lengths(design, hops, load, load_pin, net, previous) if routed \
                    else (None, None)
                name = f"{plain(instance)}/{pin} to {plain(load)}/{load_pin}"
                lengths[hop_class(instance, load, load_pin)].append(
                    (distance, chain, routed_length, name, abs(start[0] - end[0])))
    return lengths


def hop_rows(placed, routed):
    rows = []
    for bus in sorted(set(placed) | set(routed)):
        placed_hops = placed.get(bus, [])
        routed_hops = routed.get(bus, [])
        placed_sum = sum(hop[0] for hop in placed_hops)
        direct_sum = sum(hop[0] for hop in routed_hops)
        chain_sum = sum(hop[1] for hop in routed_hops)
        routed_sum = sum(hop[2] for hop in routed_hops)
        longest_placed = max(placed_hops, key=lambda hop: hop[0], default=(0.0, None, None, "", 0.0))
        longest_routed = max(routed_hops, key=lambda hop: hop[2], default=(0.0, 0.0, 0.0, "", 0.0))
        rows.append([bus, len(placed_hops), f"{placed_sum:,.0f}", f"{routed_sum:,.0f}",
                     f"{routed_sum / placed_sum:.2f}" if placed_sum else "no hops",
                     f"{chain_sum / direct_sum:.2f}" if direct_sum else "no hops",
                     f"{routed_sum / chain_sum:.2f}" if chain_sum else "no hops",
                     f"{longest_placed[0]:.1f}", f"{longest_routed[2]:.1f}",
                     sum(1 for hop in placed_hops if hop[0] > 160.0),
                     sum(1 for hop in routed_hops if hop[4] > 160.0),
                     sum(1 for hop in routed_hops if hop[0] > 160.0),
                     sum(1 for hop in routed_hops if hop[1] > 160.0),
                     sum(1 for hop in routed_hops if hop[2] > 160.0),
                     f"``{longest_routed[3]}``"])
    return rows


def gcell_rows(gcells, limit):
    rows = []
    for record in gcells[:limit]:
        layers = dict(item.split("=") for item in record["layers"].split())
        cells = []
        for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
            wires, free, capacity = layers[layer].split("/")
            cells.append(f"{wires}/{free} of {capacity}" if free != "0" else f"blocked, {capacity}")
        rows.append([record["x_um"], record["y_um"]] + cells + [f"{100 * float(record['worst']):.0f}%"])
    return rows


def full_gcell_rows(gcells, macro_boxes, row_spans):
    # gcells with every free track of a layer used, by row, layer and whether they lie over a macro
    counts = Counter()
    for record in gcells:
        x = float(record["x_um"]) + 0.285
        y = float(record["y_um"]) + 0.285
        row = next((row for row, (low, high) in row_spans.items() if low <= y <= high), None)
        over_macro = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macro_boxes)
        for item in record["layers"].split():
            layer, figures = item.split("=")
            wires, free, _ = (int(value) for value in figures.split("/"))
            if free > 0 and wires >= free:
                counts[(row, layer, "macro" if over_macro else "channel or row end")] += 1
    return [[row, layer, place, count] for (row, layer, place), count in sorted(counts.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--demand", required=True, help="folder of the layout tool's tables")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-hops", action="store_true")
    arguments = parser.parse_args()

    capacity = {stage: read_table(os.path.join(arguments.demand, f"capacity_{stage}.tsv")) for stage in STAGES}
    crossings = {stage: read_table(os.path.join(arguments.demand, f"crossings_{stage}.tsv")) for stage in STAGES}
    classes = {}
    for stage in STAGES:
        for record in read_table(os.path.join(arguments.demand, f"nets_{stage}.tsv")):
            classes.setdefault(record["net"], NetClass(record))
    for stage in STAGES:
        missing = {record["net"] for record in crossings[stage]} - set(classes)
        if missing:
            raise CheckError(f"{len(missing)} crossing nets of the {STAGES[stage]} have no ends, "
                             f"such as {min(missing)}")
    gcells = read_table(os.path.join(arguments.demand, "gcells.tsv"))

    row_spans = {}
    macro_boxes = []
    design = Design(arguments.placed, kit_lefs(arguments.platform))
    for instance in design.layout.components:
        match = re.match(r"u_depth_ring/u_row(\d)_col\d/u_macro$", plain(instance))
        if match:
            x0, y0, x1, y1 = design.box(instance)
            macro_boxes.append((x0, y0, x1, y1))
            low, high = row_spans.get(int(match.group(1)), (y0, y1))
            row_spans[int(match.group(1))] = (min(low, y0), max(high, y1))

    sections = []
    sections.append(list_table(
        "Tracks at the cuts",
        ["row", "cut", "x (um)", "layer", "tracks", "supply", "macro and cell shapes", "routing blockages",
         "placement blockages", "free",
         "free along the macro", "router capacity", "router blocked", "global wires"],
        capacity_table(capacity["groute"], crossings["groute"])))

    for stage, title in STAGES.items():
        table, units = demand(crossings[stage], classes)
        sections.append(list_table(
            f"Wires crossing the cuts, {title}",
            ["row", "cut", "layer", "free", "write", "read", "command", "row buses", "drop", "other rows' buses",
             "clock", "scan chains", "other", "wires", "nets", "of free"],
            demand_rows(capacity[stage], table)))
        totals = Counter()
        for counts in units.values():
            totals.update(counts)
        names = [name for name, _ in totals.most_common(8)]
        sections.append(list_table(
            f"Other wires by the unit that drives them, {title}",
            ["row", "cut", "layer"] + names + ["rest"], unit_rows(units, names)))

    sections.append(list_table(
        "Other traffic over the rows, detailed routes",
        ["from", "to", "nets", "wires at the cuts", "most crossed cuts", "pins"],
        traffic_rows(crossings["route"], classes, row_spans, 20)))

    sections.append(list_table(
        "Worst gcells over the ring rows, global routes (wires/free tracks)",
        ["x (um)", "y (um)", "M2", "M3", "M4", "M5", "M6", "M7", "worst"], gcell_rows(gcells, 10)))
    sections.append(list_table(
        "Gcells over the ring rows with every free track of a layer used, global routes",
        ["row", "layer", "place", "gcells"], full_gcell_rows(gcells, macro_boxes, row_spans)))

    if not arguments.skip_hops:
        placed = hop_lengths(design, routed=False)
        routed = hop_lengths(Design(arguments.routed, kit_lefs(arguments.platform), routes=True), routed=True)
        sections.append(list_table(
            "Bus hops, routed against placed",
            ["bus", "hops", "placed sum (um)", "routed sum (um)", "routed over placed",
             "repeater chain over direct, routed layout", "routed over repeater chain", "longest placed (um)",
             "longest routed (um)", "placed over 160 um", "east-west over 160 um, routed layout",
             "direct over 160 um, routed layout",
             "chain over 160 um", "routed over 160 um", "longest routed hop"],
            hop_rows(placed, routed)))

    with open(arguments.out, "w") as out:
        out.write(".. generated by scripts/ring_demand.py from scripts/ring_demand.tcl's tables; do not edit\n\n")
        out.write("\n".join(sections))
    print(f"demand: tables written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        raise SystemExit(f"demand: could not run: {error}")

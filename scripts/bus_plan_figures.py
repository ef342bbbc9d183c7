import argparse
import os
import re
import sys

from check_bus_hops import BUSES, HOP_LIMIT_UM, Hops, scope_of
from layout import CheckError, Design, kit_lefs, open_text, plain

RING_ROWS = 3
RING_COLUMNS = 10
RING_STATIONS = (2, 4, 6, 8)
RING_BITS = 256
RING_BIT_PITCH = 44.8 / RING_BITS
M6_PITCH = 0.064
SUFFIX = re.compile(r"\$_\w+_$")
ROW = r"^u_depth_ring/u_row(?P<row>\d)_"

# hop classes by driver and load, the first match wins
CLASSES = [
    ("write", "west pins to the pin registers", r"^PIN/pred_data\[", r"^u_ingress/ring_wr_data\["),
    ("write", "pin registers to columns 0 and 1", r"^u_ingress/ring_wr_data\[", ROW + r"col[01]/"),
    ("write", "pin registers to station 2", r"^u_ingress/ring_wr_data\[", ROW + r"station2/"),
    ("write", "west copy to columns 0 and 1", r"^u_ingress/u_ring_west/", ROW + r"col[01]/"),
    ("write", "west copy to taps 0 and 1", r"^u_ingress/u_ring_west/", ROW + r"tap[01]/"),
    ("write", "west copy to station 2", r"^u_ingress/u_ring_west/", ROW + r"station2/"),
    ("write", "station to its two columns, write data", ROW + r"station\d/wr_data_out", ROW + r"col\d/"),
    ("write", "station to its two columns and taps, commands", ROW + r"station\d/(wr|rd)_", ROW + r"(col|tap)\d/"),
    ("write", "station to station, write data", ROW + r"station\d/wr_data_out", ROW + r"station\d/"),
    ("write", "station to station, commands and tag", ROW + r"station\d/(wr|rd)_", ROW + r"station\d/"),
    ("write", "station 8 to the row end, read command and tag", ROW + r"station8/rd_", ROW + r"rowend/"),
    ("read", "macros of columns 0, 2, 4 and 6 to the next station", ROW + r"col[0246]/u_macro",
     ROW + r"station\d/data_out"),
    ("read", "macros of columns 1, 3, 5 and 7 to the next station", ROW + r"col[1357]/u_macro",
     ROW + r"station\d/data_out"),
    ("read", "macro of column 8 to the row end", ROW + r"col8/u_macro", ROW + r"rowend/data_out"),
    ("read", "macro of column 9 to the row end", ROW + r"col9/u_macro", ROW + r"rowend/data_out"),
    ("read", "read enables of taps 0, 2, 4 and 6 to the next station", ROW + r"tap[0246]/selected",
     ROW + r"station\d/data_out"),
    ("read", "read enables of taps 1, 3, 5 and 7 to the next station", ROW + r"tap[1357]/selected",
     ROW + r"station\d/data_out"),
    ("read", "read enable of tap 8 to the row end", ROW + r"tap8/selected", ROW + r"rowend/data_out"),
    ("read", "read enable of tap 9 to the row end", ROW + r"tap9/selected", ROW + r"rowend/data_out"),
    ("read", "station to station", ROW + r"station\d/data_out", ROW + r"station\d/data_out"),
    ("read", "station 8 to the row end, row {row}", ROW + r"station8/data_out", ROW + r"rowend/data_out"),
    ("read", "row end, read command to valid and tag", ROW + r"rowend/(rd_valid|gen_tag)", ROW + r"rowend/"),
    ("drop", "row end to drop 0, row {row}", ROW + r"rowend/", r"^u_depth_ring/u_drop0/"),
    ("drop", "drop 0 to drop 1", r"^u_depth_ring/u_drop0/", r"^u_depth_ring/u_drop1/"),
    ("drop", "drop 1 to the candidate registers", r"^u_depth_ring/u_drop1/", r"^u_compound/cand_pred\["),
    ("drop", "drop 1 to the candidate tag and valid", r"^u_depth_ring/u_drop1/", r"^u_compound/cand_(tag|valid)"),
    ("source", "read command, scheduler to the read delay", r"^u_ingress/(rd_|src_rd_)",
     r"^u_source_buffer/delay_"),
    ("source", "read delay, stage to stage", r"^u_source_buffer/delay_", r"^u_source_buffer/delay_"),
    ("source", "read delay to the macros", r"^u_source_buffer/delay_", r"^u_source_buffer/u_buffer\d_bank\d/"),
    ("source", "read delay to the select register", r"^u_source_buffer/delay_", r"^u_source_buffer/select_"),
    ("source", "macros to station 0", r"^u_source_buffer/u_buffer\d_bank\d/", r"^u_source_buffer/u_src_station0/"),
    ("source", "select register to station 0", r"^u_source_buffer/select_", r"^u_source_buffer/u_src_station0/"),
    ("source", "station 0 to station 1", r"^u_source_buffer/u_src_station0/", r"^u_source_buffer/u_src_station1/"),
    ("source", "station 1 to the candidate source register", r"^u_source_buffer/u_src_station1/",
     r"^u_compound/cand_src\["),
    ("source", "source write, ingress to the macros", r"^u_ingress/src_wr_", r"^u_source_buffer/u_buffer\d_bank\d/"),
    ("decision", "cost unit to the record buffer", r"^u_cost_unit/(record|rec_valid)", r"^u_record_buffer/"),
    ("decision", "record memories to the bypass and spare registers", r"^u_record_buffer/u_record_mem\d/",
     r"^u_record_buffer/"),
    ("decision", "record buffer control and spare register", r"^u_record_buffer/", r"^u_record_buffer/"),
    ("decision", "record buffer to the egress station", r"^u_record_buffer/", r"^u_egress/"),
    ("decision", "egress station to the east pin register and skid buffer", r"^u_egress/station_", r"^u_egress/"),
    ("decision", "east pin register to the pins", r"^u_egress/dec_", r"^PIN/dec_"),
    ("credit", "transfer register to credit station 0", r"^u_egress/record_taken", r"^u_egress/credit_station0"),
    ("credit", "credit station 0 to credit station 1", r"^u_egress/credit_station0", r"^u_egress/credit_station1"),
    ("credit", "credit station 1 to the credit counter", r"^u_egress/credit_station1", r"^u_ingress/credits\["),
    ("decision", "egress skid buffer and control", r"^u_egress/(skid_|dec_|out_ready)", r"^u_egress/"),
    ("decision", "egress ready to the record buffer", r"^u_egress/out_ready", r"^u_record_buffer/"),
]
CLASSES = [(bus, label, re.compile(driver), re.compile(load)) for bus, label, driver, load in CLASSES]

BUS_TITLES = {
    "write": "Ring write data and commands",
    "read": "Ring read buses",
    "drop": "Drop to the compound stage",
    "source": "Source read bus",
    "decision": "Decision records",
    "credit": "Credit return",
}
DRIVER_SCOPES = {"u_ingress", "u_depth_ring", "u_source_buffer", "u_cost_unit", "u_record_buffer", "u_egress"}


def bits(name, count, first=0):
    return [f"{name}[{bit}]" for bit in range(first, first + count)]


def expected_registers():
    names = []
    for row in range(RING_ROWS):
        ring = f"u_depth_ring/u_row{row}"
        for column in range(RING_COLUMNS):
            names.append(f"{ring}_tap{column}/selected")
        for station in RING_STATIONS:
            scope = f"{ring}_station{station}"
            names += bits(f"{scope}/wr_data_out", RING_BITS) + bits(f"{scope}/data_out", RING_BITS)
            names += bits(f"{scope}/wr_slot_out", 3) + bits(f"{scope}/wr_addr_out", 6)
            names += bits(f"{scope}/rd_slot_out", 3) + bits(f"{scope}/rd_addr_out", 6)
            names += [f"{scope}/{field}" for field in ("wr_valid_out", "wr_bank_out", "rd_valid_out", "rd_bank_out")]
        names += bits(f"{ring}_rowend/data_out", RING_BITS) + [f"{ring}_rowend/rd_valid"]
    names.append("u_depth_ring/u_row0_rowend/data_valid_out")
    names += bits("u_ingress/ring_wr_data", 3 * RING_BITS)
    names += [f"u_ingress/u_ring_west/ring_{kind}_{field}" for kind in ("wr", "rd") for field in ("valid", "bank")]
    for drop in ("u_drop0", "u_drop1"):
        names += bits(f"u_depth_ring/{drop}/data_out", 3 * RING_BITS) + [f"u_depth_ring/{drop}/valid_out"]
    names += bits("u_compound/cand_pred", 5 * RING_BITS) + bits("u_compound/cand_src", RING_BITS)
    names += ["u_compound/cand_valid", "u_source_buffer/select_valid"]
    names += bits("u_source_buffer/delay_valid", 5) + bits("u_source_buffer/select_macro", 2)
    for station in ("u_src_station0", "u_src_station1"):
        names += bits(f"u_source_buffer/{station}/data_out", RING_BITS)
    names += bits("u_cost_unit/record", 55) + ["u_cost_unit/rec_valid"]
    names += bits("u_record_buffer/out_data", 55) + ["u_record_buffer/out_valid"]
    names += bits("u_egress/station_data", 55) + bits("u_egress/dec_data", 55)
    names += ["u_egress/station_valid", "u_egress/dec_valid", "u_egress/out_ready", "u_egress/record_taken",
              "u_egress/credit_station0", "u_egress/credit_station1"]
    names += bits("u_ingress/credits", 8)
    return names


def expected_macros():
    names = [f"u_depth_ring/u_row{row}_col{column}/u_macro" for row in range(RING_ROWS) for column in range(RING_COLUMNS)]
    names += [f"u_source_buffer/u_buffer{buffer}_bank{bank}/u_macro" for buffer in (0, 1) for bank in (0, 1)]
    names += [f"u_record_buffer/u_record_mem{index}/u_macro" for index in (0, 1)]
    return names


def expected_regions():
    names = [f"row{row}_channel{column}" for row in range(RING_ROWS) for column in range(RING_COLUMNS)]
    names += [f"row{row}_rowend" for row in range(RING_ROWS)]
    return names + ["drop0", "drop1", "compound", "credit0", "credit1"]


def expected_box(name):
    station = re.match(r"^u_depth_ring/u_row(\d)_(station\d|tap\d|rowend)/", name)
    if station:
        return f"row{station.group(1)}_{re.sub('station|tap', 'channel', station.group(2))}"
    for pattern, box in ((r"^u_ingress/u_ring_west/", "row1_channel1"), (r"^u_depth_ring/u_drop0/", "drop0"),
                         (r"^u_depth_ring/u_drop1/", "drop1"), (r"^u_compound/cand_pred\[", "compound"),
                         (r"^u_egress/credit_station0$", "credit0"), (r"^u_egress/credit_station1$", "credit1")):
        if re.match(pattern, name):
            return box
    return None


def read_floorplan(path, units):
    # regions and the members of their groups, which the layout reader skips
    regions = {}
    members = {}
    section = None
    statement = []
    with open_text(path) as text:
        for line in text:
            if section is None:
                if line.startswith("REGIONS") or line.startswith("GROUPS"):
                    section = line.split()[0]
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                if section == "GROUPS":
                    break
                section = None
                continue
            statement += words
            if not statement or statement[-1] != ";":
                continue
            if section == "REGIONS":
                numbers = [float(word) / units for word in statement if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4:
                    raise CheckError(f"region {statement[1]} has no box")
                regions[statement[1]] = (min(numbers[0::2]), min(numbers[1::2]),
                                         max(numbers[0::2]), max(numbers[1::2]))
            else:
                region = statement[statement.index("REGION") + 1] if "REGION" in statement else statement[1]
                for word in statement[2:]:
                    if word in ("+", ";"):
                        break
                    members[word] = region
            statement = []
    return regions, members


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Plan:
    # planned place of a hop's end as (x, y, box): the floorplan's pins and macro pins, the bit heights of the
    # held ring registers, and the centre of the box of any other held register, which then names the box
    HELD = re.compile(r"^u_depth_ring/u_row(\d)_(station\d|rowend)/(wr_data_out|data_out)\[(\d+)\]")
    WEST = re.compile(r"^u_ingress/ring_wr_data\[(\d+)\]")

    def __init__(self, design, regions, members, raw_names):
        self.design = design
        self.regions = regions
        self.members = members
        core = design.core()
        self.core_x0 = core[0]
        site, row_height = self.site(design)
        self.site_width = site
        self.row_height = row_height
        self.bases = []
        for row in range(RING_ROWS):
            self.bases.append(design.layout.components[raw_names[f"u_depth_ring/u_row{row}_col0/u_macro"]].y)

    @staticmethod
    def site(design):
        names = {row[0] for row in design.layout.rows}
        if len(names) != 1:
            raise CheckError(f"expected one row site, found {' '.join(sorted(names))}")
        return design.lef.sites[names.pop()]

    def bit_height(self, row, bit):
        return self.bases[row] + 1.0 + (bit + 0.5) * RING_BIT_PITCH

    def point(self, instance, pin):
        if instance == "PIN" or self.design.master(instance).kind.startswith("BLOCK"):
            return self.design.pin_point(instance, pin) + (None,)
        name = plain(instance)
        west = self.WEST.match(name)
        if west:
            row, bit = divmod(int(west.group(1)), RING_BITS)
            return (self.core_x0 + 6 * self.site_width, self.bit_height(row, bit), None)
        held = self.HELD.match(name)
        if held:
            row, place, bit = int(held.group(1)), held.group(2), int(held.group(4))
            box = self.regions[f"row{row}_{place.replace('station', 'channel')}"]
            x = box[0] + 2 * self.site_width
            if place == "rowend":
                return (x, box[1] + (bit + 0.5) * (box[3] - box[1] - self.row_height) / RING_BITS, None)
            return (x, self.bit_height(row, bit), None)
        region = self.members.get(instance)
        if region is None:
            return None
        return centre(self.regions[region]) + (region,)


class Figures:
    def __init__(self, label):
        self.label = label
        self.count = 0
        self.planned = None
        self.straight = 0.0
        self.routed = 0.0
        self.worst = ""
        self.over = 0
        self.buses = set()
        self.one_box = False

    def planned_text(self):
        if self.planned is not None:
            return f"{self.planned:.1f}"
        return "in one box" if self.one_box else "not held"

    def add(self, planned, straight, routed, name, buses, one_box=False):
        self.count += 1
        if one_box:
            self.one_box = True
        elif planned is not None:
            self.planned = max(self.planned or 0.0, planned)
        self.straight = max(self.straight, straight)
        if routed > self.routed:
            self.routed = routed
            self.worst = name
        if max(straight, routed) > HOP_LIMIT_UM:
            self.over += 1
        self.buses.update(buses)


def class_order():
    keys = []
    for bus, label, _, _ in CLASSES:
        for row in range(RING_ROWS):
            key = (bus, label.format(row=row))
            if key not in keys:
                keys.append(key)
    return keys


def layer_number(layer):
    return int(layer[1:]) if layer[1:].isdigit() else 0


def classify(driver, load):
    for bus, label, driver_pattern, load_pattern in CLASSES:
        driver_match = driver_pattern.search(driver)
        load_match = load_pattern.search(load)
        if driver_match and load_match:
            row = load_match.groupdict().get("row") or driver_match.groupdict().get("row")
            return bus, label.format(row=row)
    return None


def stem(name):
    return SUFFIX.sub("", name)


def check_expected(design, raw_names, regions, members):
    components = {stem(name): raw for name, raw in raw_names.items()}
    missing = [name for name in expected_registers() + expected_macros() if name not in components]
    missing += [f"port {name}" for name in bits("pred_data", 3 * RING_BITS) + bits("dec_data", 64)
                if name not in design.layout.pins]
    missing += [f"region {name}" for name in expected_regions() if name not in regions]
    if missing:
        raise CheckError(f"{len(missing)} expected stations, macros, ports or boxes are missing from the layout, "
                         f"the first {' '.join(missing[:6])}")
    unconnected = []
    for name in expected_registers():
        raw = components[name]
        macro = design.master(raw)
        outputs = [pin for pin in macro.signal_pins("OUTPUT") if (raw, pin) in design.net_of]
        if (raw, "D") not in design.net_of or not outputs:
            unconnected.append(name)
    if unconnected:
        raise CheckError(f"{len(unconnected)} bus registers lack their input or output net, the first "
                         f"{' '.join(unconnected[:6])}")
    astray = [f"{name} (box {expected_box(name)})" for name in expected_registers()
              if expected_box(name) and members.get(components[name]) != expected_box(name)]
    if astray:
        raise CheckError(f"{len(astray)} station registers are outside their boxes, the first {astray[0]}")
    return components


def walk(design, hops, plan):
    script_bus = {}
    for bus, scopes in BUSES.items():
        for driver_scope, load_scope in scopes:
            script_bus[(driver_scope, load_scope)] = bus

    drivers = []
    for instance in design.layout.components:
        if scope_of(instance) in DRIVER_SCOPES and hops.kind(instance) in ("register", "macro"):
            drivers += [(instance, pin) for pin in hops.sources(instance)]
    drivers += [("PIN", name) for name in bits("pred_data", 3 * RING_BITS)]

    classes = {}
    script = {bus: Figures(bus) for bus in BUSES}
    nets = {bus: set() for bus in BUS_TITLES}
    seen = set()
    unrouted = []
    for instance, pin in drivers:
        found, previous = hops.endpoints(instance, pin)
        start = design.pin_point(instance, pin)
        driver_name = f"PIN/{pin}" if instance == "PIN" else plain(instance)
        driver_scope = "PIN" if instance == "PIN" else scope_of(instance)
        for load, load_pin, net in found:
            load_name = f"PIN/{load_pin}" if load == "PIN" else plain(load)
            load_scope = f"PIN/{load_pin}" if load == "PIN" else scope_of(load)
            buses = [bus for (scope, loads), bus in script_bus.items()
                     if scope == driver_scope and load_scope.startswith(loads)]
            kind = classify(driver_name, load_name)
            if kind is None:
                if buses:
                    raise CheckError(f"hop {driver_name} to {load_name} of the hop script's {buses[0]} bus "
                                     "fits no hop class of the bus plan")
                continue
            bus, label = kind
            straight = manhattan(start, design.pin_point(load, load_pin))
            routed = hops.path_length(load, load_pin, net, previous)
            if routed is None:
                unrouted.append(f"{driver_name} to {load_name}")
                continue
            planned_start = plan.point(instance, pin)
            planned_end = plan.point(load, load_pin)
            planned = None
            one_box = False
            if planned_start is not None and planned_end is not None:
                planned = manhattan(planned_start, planned_end)
                one_box = planned_start[2] is not None and planned_start[2] == planned_end[2]
            name = f"{stem(driver_name)} to {stem(load_name)}"
            if (bus, label) not in classes:
                classes[(bus, label)] = Figures(label)
            classes[(bus, label)].add(planned, straight, routed, name, buses, one_box)
            for script_name in buses:
                script[script_name].add(None, straight, routed, name, ())
            seen.add(instance)
            seen.add(load)
            step = net
            while step is not None:
                nets[bus].add(step)
                back = previous[step]
                step = back[0] if back else None
    if unrouted:
        raise CheckError(f"{len(unrouted)} bus hops have a net without wires, the first {unrouted[0]}")
    return classes, script, nets, seen


def layer_lengths(design, names):
    lengths = {}
    for name in names:
        for layer, points, _ in design.layout.nets[name].wires:
            length = sum(manhattan(first, second) for first, second in zip(points, points[1:]))
            lengths[layer] = lengths.get(layer, 0.0) + length
    return lengths


def m6_crossings(design, raw_names, ring_nets):
    # M6 wires that cross the middle of each ring macro within the macro's height
    cuts = {}
    for row in range(RING_ROWS):
        for column in range(RING_COLUMNS):
            x0, y0, x1, y1 = design.box(raw_names[f"u_depth_ring/u_row{row}_col{column}/u_macro"])
            cuts[(row, column)] = ((x0 + x1) / 2, y0, y1)
    counts = {key: [0, 0] for key in cuts}
    for net in design.layout.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        bus = net.name in ring_nets
        for layer, points, _ in net.wires:
            if layer != "M6":
                continue
            for first, second in zip(points, points[1:]):
                if first[1] != second[1]:
                    continue
                low, high = sorted((first[0], second[0]))
                for key, (x, y0, y1) in cuts.items():
                    if low < x < high and y0 <= first[1] <= y1:
                        counts[key][0] += 1
                        counts[key][1] += bus
    x, y0, y1 = cuts[(0, 0)]
    return counts, int((y1 - y0) / M6_PITCH)


def um(value):
    return f"{value:.1f}"


def count(value):
    return f"{value:,}"


def table(lines, header, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")


def write_figures(path, run, def_name, classes, script, nets, layers, crossings, tracks):
    lines = [
        f".. Generated by scripts/bus_plan_figures.py from {def_name} of the routed layout of {run}; not to be edited.",
        "",
        f"These tables are generated by ``scripts/bus_plan_figures.py`` from ``{def_name}`` of the routed layout of",
        f"{run}. Each row is a class of hops, and each hop runs from a register or macro output, through buffers",
        "and logic, to a register or macro input. Planned, straight and routed are the longest of the class:",
        "planned from the floorplan, straight between the hop's two pins, routed along its wires. A hop counts",
        f"as over the limit if its straight or routed length exceeds {HOP_LIMIT_UM:.0f} um. The hop script bus",
        "column names the bus of the project's hop script that holds the class, or none.",
        "",
        "Hop script buses",
        "~~~~~~~~~~~~~~~~",
        "",
        f"Totals of {run} over the buses of the hop script, counted as that script counts them.",
        "",
    ]
    rows = [[bus, count(figures.count), um(figures.straight), um(figures.routed), count(figures.over)]
            for bus, figures in script.items()]
    table(lines, ["bus", "hops", "straight (um)", "routed (um)", f"over {HOP_LIMIT_UM:.0f} um"], rows)

    for bus, title in BUS_TITLES.items():
        lines += [title, "~" * len(title), ""]
        rows = []
        for key in class_order():
            if key[0] != bus:
                continue
            figures = classes[key]
            rows.append([figures.label, count(figures.count), figures.planned_text(), um(figures.straight), um(figures.routed),
                         count(figures.over), ", ".join(sorted(figures.buses)) or "none",
                         f"``{figures.worst}``"])
        table(lines, ["hop", "hops", "planned (um)", "straight (um)", "routed (um)", f"over {HOP_LIMIT_UM:.0f} um",
                      "hop script bus", "longest routed hop"], rows)

    used = sorted({layer for lengths in layers.values() for layer in lengths}, key=layer_number)
    lines += ["Layers", "~~~~~~", "",
              f"Share of each bus's routed wire length by layer in {run}, over the nets of its hops.", ""]
    rows = []
    for bus, title in BUS_TITLES.items():
        lengths = layers[bus]
        total = sum(lengths.values())
        if total <= 0.0:
            raise CheckError(f"the {title.lower()} have no routed wire")
        rows.append([title, count(len(nets[bus])), f"{total / 1000:.2f}"]
                    + [f"{100 * lengths.get(layer, 0.0) / total:.1f}" for layer in used])
    table(lines, ["bus", "nets", "wire (mm)"] + [f"{layer} (%)" for layer in used], rows)

    lines += ["M6 over the ring", "~~~~~~~~~~~~~~~~", "",
              f"M6 wires that cross the middle of a ring macro within its height in {run}, fewest and most "
              f"over the ten macros of each row, against the {tracks} tracks of the row's height.", ""]
    rows = []
    for row in range(RING_ROWS):
        every = [crossings[(row, column)][0] for column in range(RING_COLUMNS)]
        ring = [crossings[(row, column)][1] for column in range(RING_COLUMNS)]
        rows.append([f"row {row}", f"{min(every)} to {max(every)}", f"{min(ring)} to {max(ring)}",
                     f"{max(every)} of {tracks}"])
    table(lines, ["row", "all signal nets", "ring write and read bus nets", "most used"], rows)

    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--run", required=True, help="the run whose layout the figures come from, such as \"run 018\"")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.def_path, kit_lefs(arguments.platform), routes=True)
    if not any(net.wires for net in design.layout.nets.values() if net.use not in ("POWER", "GROUND")):
        raise CheckError(f"{arguments.def_path} holds no routed wires")
    regions, members = read_floorplan(arguments.def_path, design.layout.units)
    raw_names = {plain(name): name for name in design.layout.components}
    components = check_expected(design, raw_names, regions, members)
    plan = Plan(design, regions, members, raw_names)
    hops = Hops(design)

    classes, script, nets, seen = walk(design, hops, plan)
    empty = [label for bus, label in class_order() if (bus, label) not in classes]
    if empty:
        raise CheckError(f"no hop found for {len(empty)} hop classes, the first: {empty[0]}")
    unreached = [name for name in expected_registers() + expected_macros() if components[name] not in seen]
    if unreached:
        raise CheckError(f"{len(unreached)} expected bus registers or macros are on no hop, the first "
                         f"{' '.join(unreached[:6])}")

    layers = {bus: layer_lengths(design, names) for bus, names in nets.items()}
    crossings, tracks = m6_crossings(design, raw_names, nets["write"] | nets["read"])
    write_figures(arguments.output, arguments.run, os.path.basename(arguments.def_path), classes, script, nets,
                  layers, crossings, tracks)
    for bus, figures in script.items():
        print(f"{bus}: {figures.count} hops, straight {figures.straight:.1f} um, routed {figures.routed:.1f} um, "
              f"{figures.over} over {HOP_LIMIT_UM:.0f} um")
    print(f"wrote {arguments.output} from {arguments.run}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        print(f"bus_plan_figures: error: {error}", file=sys.stderr)
        sys.exit(1)
    except KeyError as error:
        print(f"bus_plan_figures: error: the layout refers to {error}, which it does not define", file=sys.stderr)
        sys.exit(1)

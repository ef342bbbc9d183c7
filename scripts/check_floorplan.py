import argparse
import re

from layout import CheckError, Design, Def, is_block, is_physical, kit_lefs, need_file, plain, read_settings, run

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
NORTH_GAP_UM = 10.0
ROW_ALIGN_UM = 1.0
EPSILON = 1e-6

EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5", "M7")}
RING_MACRO = re.compile(r"^u_depth_ring/u_row(\d+)_col(\d+)/u_macro$")


def port_edge(name):
    base = name.split("[")[0]
    if base.startswith(("pred_", "src_")):
        return "west"
    if base.startswith("dec_"):
        return "east"
    if base.startswith(("reg_", "scan_")) or base in ("clk", "rst_n"):
        return "south"
    return None


def shape_edges(shape, die):
    _, x1, y1, x2, y2 = shape
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    return edges


def check_outline(report, design):
    core = design.core()
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.figure("core_width_um", width)
    report.figure("core_height_um", height)
    aspect = width / height
    report.figure("core_aspect", aspect)
    passed = abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE
    report.check("outline_aspect", passed,
                 f"width over height {aspect:.3f}, west and east short, against {ASPECT} within 1%")

    cell_area = 0.0
    macro_area = 0.0
    for component in design.layout.components.values():
        macro = design.lef.macros[component.master]
        if is_block(macro):
            macro_area += macro.width * macro.height
        elif not is_physical(macro):
            cell_area += macro.width * macro.height
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    report.figure("cell_area_um2", cell_area)
    report.figure("macro_area_um2", macro_area)
    report.figure("start_utilization_pct", utilization)
    passed = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    report.check("start_utilization", passed,
                 f"{utilization:.2f}% of the core in cells and macros, against {UTILIZATION_PCT:.0f} +/- 1")


def check_pins(report, design):
    die = design.layout.die
    faults = []
    counts = {"west": 0, "east": 0, "south": 0}
    for pin in design.layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        edge = port_edge(pin.name)
        if edge is None:
            faults.append(f"{pin.name} belongs to no edge")
            continue
        if not pin.shapes:
            faults.append(f"{pin.name} is not placed")
            continue
        for shape in pin.shapes:
            edges = shape_edges(shape, die)
            if edges != [edge]:
                faults.append(f"{pin.name} on {'/'.join(edges) or 'no edge'}, not {edge}")
            elif shape[0] not in EDGE_LAYERS[edge]:
                faults.append(f"{pin.name} on {shape[0]}, not {' or '.join(EDGE_LAYERS[edge])}")
        counts[edge] += 1
    for edge, count in counts.items():
        report.figure(f"pins_{edge}", count)
        if count == 0:
            faults.append(f"no pin on the {edge} edge")
    reason = "; ".join(faults[:5]) if faults else "every port on its edge and layers"
    if len(faults) > 5:
        reason += f" and {len(faults) - 5} more"
    report.check("pin_edges", not faults, reason)


def check_macros(report, design):
    blocks = {name: component for name, component in design.layout.components.items()
              if is_block(design.lef.macros[component.master])}
    report.figure("macros", len(blocks))
    turned = [name for name, component in blocks.items() if component.orient != "N"]
    unplaced = [name for name, component in blocks.items() if component.status == "UNPLACED"]
    reason = f"{len(turned)} of {len(blocks)} macros not R0"
    if turned:
        reason += ": " + " ".join(plain(name) for name in turned[:4])
    report.check("macro_orientation", bool(blocks) and not turned and not unplaced,
                 reason if blocks else "no macro in the layout")

    ring = {}
    for name, component in blocks.items():
        match = RING_MACRO.match(plain(name))
        if match:
            ring[(int(match.group(1)), int(match.group(2)))] = design.box(name)
    expected = {(row, column) for row in range(3) for column in range(10)}
    faults = []
    if set(ring) != expected:
        missing = sorted(expected - set(ring))
        faults.append(f"{len(ring)} ring macros found, missing {missing[:4]}")
    else:
        for row in range(3):
            bottoms = [ring[(row, column)][1] for column in range(10)]
            if max(bottoms) - min(bottoms) > ROW_ALIGN_UM:
                faults.append(f"row {row} is not one row")
            for column in range(1, 10):
                if ring[(row, column)][0] < ring[(row, column - 1)][2] - EPSILON:
                    faults.append(f"row {row} column {column} is not east of column {column - 1}")
            if row > 0:
                above = min(ring[(row - 1, column)][1] for column in range(10))
                top = max(ring[(row, column)][3] for column in range(10))
                if top > above + EPSILON:
                    faults.append(f"row {row} is not below row {row - 1}")
        gap = design.core()[3] - max(ring[(0, column)][3] for column in range(10))
        report.figure("ring_north_gap_um", gap)
        if gap > NORTH_GAP_UM:
            faults.append(f"row 0 lies {gap:.1f} um below the north edge")
        for name, component in blocks.items():
            box = design.box(name)
            if not RING_MACRO.match(plain(name)) and box[3] > min(ring[(2, c)][1] for c in range(10)) + EPSILON:
                faults.append(f"{plain(name)} stands among the ring rows")
    reason = "; ".join(faults[:4]) if faults else "three rows of ten, last at the top, columns in slot and bank order"
    report.check("ring_arrangement", not faults, reason)


def halo_from_settings(settings, names):
    if len(names) == 2 and all(name in settings for name in names):
        return float(settings[names[0]]), float(settings[names[1]]), f"{' and '.join(names)} in the flow settings"
    if len(names) == 1 and names[0] in settings:
        values = [float(value) for value in settings[names[0]].split()]
        return values[0], values[-1], f"{names[0]} in the flow settings"
    return None


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def check_halos(report, design, settings, halo_names):
    blocks = [name for name, component in design.layout.components.items()
              if is_block(design.lef.macros[component.master])]
    halo = halo_from_settings(settings, halo_names)
    regions = []
    for name in blocks:
        box = design.box(name)
        component = design.layout.components[name]
        if halo is not None:
            x, y, _ = halo
            regions.append((name, (box[0] - x, box[1] - y, box[2] + x, box[3] + y)))
        elif component.halo is not None:
            left, bottom, right, top = component.halo
            regions.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    source = halo[2] if halo else "the halos in the layout"
    if not regions:
        hard = [box for kind, _, box in design.layout.blockages if kind == "PLACEMENT"]
        if not hard:
            raise CheckError("no macro halo in the flow settings or in the layout")
        regions = [("placement blockage", box) for box in hard]
        source = "the placement blockages"
    if halo is not None:
        report.figure("macro_halo_x_um", halo[0])
        report.figure("macro_halo_y_um", halo[1])
    faults = []
    placed_cells = 0
    for name, component in design.layout.components.items():
        macro = design.lef.macros[component.master]
        if is_block(macro) or component.status == "UNPLACED":
            continue
        placed_cells += not is_physical(macro)
        box = design.box(name)
        for owner, region in regions:
            if overlaps(box, region):
                faults.append(f"{plain(name)} in the keep-out of {plain(owner)}")
                break
    if placed_cells == 0:
        raise CheckError(f"{design.layout.path} holds no placed standard cell")
    report.figure("cells_in_keepout", len(faults))
    reason = "; ".join(faults[:3]) if faults else f"no cell inside a keep-out, from {source}"
    report.check("keepouts", not faults, reason)


def check_layer_settings(report, settings, lef):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        raise CheckError("the flow settings give no signal routing layers")
    passed = lef.layer_index(low) >= lef.layer_index("M2") and lef.layer_index(high) <= lef.layer_index("M7")
    report.check("routing_layer_settings", passed, f"signal routing from {low} to {high}, within M2 to M7")


def check_routed_layers(report, routed_def):
    layout = Def(need_file(routed_def), routes=True)
    low = []
    routed = 0
    for net in layout.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        if net.wires:
            routed += 1
        for layer, points, _ in net.wires:
            if layer == "M1" and len(set(points)) > 1:
                low.append(net.name)
                break
        else:
            if any(layer == "M1" for layer, _ in net.patches):
                low.append(net.name)
    report.figure("routed_nets", routed)
    report.figure("nets_on_m1", len(low))
    if routed == 0:
        report.check("routing_layers_low", False, f"{routed_def} holds no routed signal net")
        return
    reason = f"{len(low)} signal nets run on M1"
    if low:
        reason += ": " + " ".join(plain(name) for name in low[:4])
    report.check("routing_layers_low", not low, reason + ", only pin vias may touch it")


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--placed-def")
    parser.add_argument("--routed-def")
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--halo-setting", nargs="+", default=["halo_x", "halo_y"])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    design = Design(arguments.def_path, kit_lefs(arguments.platform) + arguments.lef)
    settings = read_settings(arguments.settings) if arguments.settings else {}

    def placed():
        if not arguments.placed_def:
            return design
        return Design(arguments.placed_def, kit_lefs(arguments.platform) + arguments.lef)

    checks = [
        ("outline", lambda: check_outline(report, design)),
        ("pin_edges", lambda: check_pins(report, design)),
        ("macros", lambda: check_macros(report, design)),
        ("keepouts", lambda: check_halos(report, placed(), settings, arguments.halo_setting)),
        ("routing_layer_settings", lambda: check_layer_settings(report, settings, design.lef)),
    ]
    if arguments.routed_def:
        checks.append(("routing_layers_low", lambda: check_routed_layers(report, arguments.routed_def)))
    for name, body in checks:
        try:
            body()
        except (CheckError, OSError, ValueError) as error:
            report.check(name, False, f"could not run: {error}")


if __name__ == "__main__":
    run("floorplan", main)

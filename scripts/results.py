import argparse
import csv
import json
import math
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "reg_clk")
RAILS = ("VDD", "VSS")
SCRIPTS = Path(__file__).resolve().parent

# the ports of the specification's interfaces, each with a budget in mode func
INTERFACES = (
    ("prediction stream", ("pred_valid", "pred_data")),
    ("source stream", ("src_valid", "src_data", "src_header")),
    ("west ready", ("pred_ready", "src_ready")),
    ("decision records", ("dec_valid", "dec_data")),
    ("decision ready", ("dec_ready",)),
    ("register port requests", ("reg_req", "reg_we", "reg_addr", "reg_wdata")),
    ("register port replies", ("reg_ack", "reg_rdata")),
)
WEST_INPUTS = re.compile(r"^(pred_valid|pred_data\[\d+\]|src_valid|src_data\[\d+\]|src_header\[\d+\])$")
EAST_OUTPUTS = re.compile(r"^(dec_valid|dec_data\[\d+\])$")

# the workload run of scripts/sim16.sh, named as that script names its logs
SIM16_WORKLOAD = "_test=workload__seed=1.log"

# the specification's throughput at 32 pixels a cycle, which scales with the width
SUPERBLOCKS_PER_US_AT_32 = 2.94
PLANNED_SRAM_LEAD_PS = 45.0


class Missing(Exception):
    pass


def read_text(path, what):
    if not path.is_file():
        raise Missing(f"{what}: no file {path}")
    return path.read_text(errors="replace")


def search(pattern, text, what, flags=re.M):
    found = re.search(pattern, text, flags)
    if found is None:
        raise Missing(what)
    return found


def last(pattern, text, what):
    found = list(re.finditer(pattern, text, re.M))
    if not found:
        raise Missing(what)
    return found[-1]


def ps(nanoseconds, sign=True):
    return f"{nanoseconds * 1000:+.1f}" if sign else f"{nanoseconds * 1000:.1f}"


def count(value):
    return f"{int(round(value)):,}"


def literal(name):
    return f"``{name}``"


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise ValueError(f"a row of '{title}' has {len(row)} cells, the header {len(header)}")
        for index, cell in enumerate(row):
            if not str(cell).strip():
                raise ValueError(f"a blank cell in '{title}'")
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


class Stamp:
    def __init__(self, run, commit):
        self.run = run
        self.commit = commit

    def title(self, what, estimate=False):
        return f"{what}, run {self.run} at commit {self.commit}" + (" (estimate)" if estimate else "")


# sign-off output

class Signoff:
    def __init__(self, folder):
        self.folder = folder
        report = json.loads(read_text(folder / "report.json", "the sign-off report"))
        self.verdict = report.get("verdict")
        self.figures = report.get("figures", {})
        self.checks = report.get("checks", {})
        if not self.verdict:
            raise Missing("the verdict of report.json")

    def figure(self, name):
        value = self.figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or math.isnan(value):
            raise Missing(f"figure {name} of report.json")
        return float(value)

    def item(self, check, name):
        for item in self.checks.get(check, {}).get("items", []):
            if item.get("name") == name and item.get("text"):
                return item["text"]
        raise Missing(f"item {check}:{name} of report.json")

    def parsed(self, check, name, pattern):
        text = self.item(check, name)
        found = re.fullmatch(pattern, text)
        if found is None:
            raise Missing(f"item {check}:{name} of report.json in a readable form (it reads: {text})")
        return found

    def note(self, check, pattern):
        for note in self.checks.get(check, {}).get("notes", []):
            found = re.search(pattern, note)
            if found:
                return found
        raise Missing(f"the note of check {check} that matches '{pattern}' in report.json")

    def failed_checks(self):
        return sorted(name for name, check in self.checks.items() if check.get("status") not in ("pass", "n/a"))


class Timing:
    def __init__(self, folder, mode, corner):
        self.sinks = {}
        self.slacks = []
        self.budgets = []
        self.drivers = {}
        self.loads = {}
        self.derates = {}
        path = folder / "timing" / mode / corner / "sta.tsv"
        with open(self.need(path, mode, corner)) as rows:
            for line in rows:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "sink":
                    self.sinks.setdefault(fields[1], []).append(float(fields[3]))
                elif kind == "slack":
                    self.slacks.append((fields[1], fields[2], fields[3] == "1", float(fields[4]), fields[5], fields[6]))
                elif kind == "sdc":
                    self.constraint(fields[1:])
        if not self.sinks:
            raise Missing(f"clock arrivals at the registers in timing/{mode}/{corner}/sta.tsv")
        if not self.slacks:
            raise Missing(f"endpoint slacks in timing/{mode}/{corner}/sta.tsv")

    @staticmethod
    def need(path, mode, corner):
        if not path.is_file():
            raise Missing(f"the timing of mode {mode} at corner {corner}: no file {path}")
        return path

    def constraint(self, fields):
        command, target = fields[0], fields[-1]
        if command == "set_timing_derate":
            side = "late" if "-late" in fields else "early"
            if target.startswith("lib_cells:"):
                self.derates[(target.split("/")[-1], side)] = float(fields[-2])
            else:
                self.derates[("", side)] = float(fields[-1])
            return
        if not target.startswith("ports:"):
            return
        port = target[len("ports:"):]
        if command in ("set_input_delay", "set_output_delay"):
            clock = fields[fields.index("-clock") + 1].replace("clocks:", "")
            side = "max" if "-max" in fields else "min"
            self.budgets.append((port, command, clock, side, float(fields[1])))
        elif command == "set_driving_cell":
            self.drivers[port] = fields[fields.index("-lib_cell") + 1]
        elif command == "set_load":
            self.loads[port] = float(fields[fields.index("-pin_load") + 1])


def derate_text(derates, where):
    general = derates.get(("", "late"))
    macros = {round(value, 4) for (cell, side), value in derates.items() if cell.startswith("fakeram") and side == "late"}
    if general is None or len(macros) != 1:
        raise Missing(f"one late derate on every cell and one on the SRAM macros in {where}")
    return f"{(general - 1) * 100:g}%", f"{(macros.pop() - 1) * 100:g}%"


# timing

def slack_table(signoff, stamp):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [literal(mode), corner]
            for side, roles in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
                value = signoff.figure(f"{side}_slack_{mode}_{corner}_ns")
                paths = []
                for role in roles:
                    found = signoff.parsed("slack", f"{role}/{mode}/{corner}",
                                           r"(-?[\d.e+-]+) ns \(at least -?[\d.e+-]+\), (\S+)(?: to (\S+))?"
                                           r"(?:; \d+ of \d+ endpoints miss, by [\d.e+-]+ ns in all)?")
                    paths.append((float(found.group(1)), found.group(2), found.group(3)))
                worst = min(paths)
                if abs(worst[0] - value) > 0.0006:
                    raise Missing(f"a {side} path in mode {mode} at {corner} that gives the figure {value} ns")
                path = literal(worst[1]) + (f" to {literal(worst[2])}" if worst[2] else "")
                row += [ps(value), path]
            rows.append(row)
    return table(stamp.title("Setup and hold slack by mode and corner", estimate=True),
                 ["mode", "corner", "setup (ps)", "worst setup path", "hold (ps)", "worst hold path"], rows)


def port_tables(signoff, timings, stamp):
    groups = {base: label for label, bases in INTERFACES for base in bases}
    budgets = {}
    for port, command, clock, side, value in timings[("func", "SS")].budgets:
        label = groups.get(port_base(port))
        if label is None:
            continue
        direction = "in" if command == "set_input_delay" else "out"
        entry = budgets.setdefault(label, {"direction": set(), "values": {}, "bits": set()})
        entry["direction"].add(direction)
        entry["values"].setdefault((clock, side), set()).add(value)
        entry["bits"].add(port)
    drivers = timings[("func", "SS")].drivers
    loads = timings[("func", "SS")].loads

    worst = {}
    for corner in CORNERS:
        for side, role_in, role_out in (("max", "setup", "output setup"), ("min", "hold", "output hold")):
            for slack_side, role, is_port, value, end, start in timings[("func", corner)].slacks:
                if slack_side != side:
                    continue
                if role == role_out and is_port:
                    label = groups.get(port_base(end))
                elif role == role_in and "/" not in start:
                    label = groups.get(port_base(start))
                else:
                    continue
                if label is None:
                    continue
                key = (label, side)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, corner, start if role == role_in else end)

    rows = []
    for label, bases in INTERFACES:
        entry = budgets.get(label)
        missing = [base for base in bases if entry is None or not any(port_base(bit) == base for bit in entry["bits"])]
        if missing:
            raise Missing(f"the port budget of {', '.join(missing)} in the constraints of timing/func/SS")
        if len(entry["direction"]) != 1:
            raise Missing(f"one direction for the ports of the {label}")
        direction = entry["direction"].pop()
        base = label
        delays = []
        for side in ("max", "min"):
            parts = []
            for (clock, bound), values in sorted(entry["values"].items()):
                if bound == side:
                    low, high = min(values), max(values)
                    span = ps(low, False) if low == high else f"{ps(low, False)} to {ps(high, False)}"
                    parts.append(f"{span} on {literal(clock)}")
            if not parts:
                raise Missing(f"the -{side} delay of {base} in the constraints of timing/func/SS")
            delays.append(", ".join(parts))
        bits = sorted(entry["bits"])
        if direction == "in":
            cells = {drivers.get(bit) for bit in bits}
            if None in cells:
                raise Missing(f"the driving cell of every bit of {base} in the constraints of timing/func/SS")
            boundary = ", ".join(sorted(cells))
        else:
            values = {loads.get(bit) for bit in bits}
            if None in values:
                raise Missing(f"the load of every bit of {base} in the constraints of timing/func/SS")
            boundary = ", ".join(f"{value:g} fF" for value in sorted(values))
        slacks = []
        for side in ("max", "min"):
            if (base, side) not in worst:
                raise Missing(f"a timed {'setup' if side == 'max' else 'hold'} path at {base} in mode func")
            value, corner, pin = worst[(base, side)]
            slacks.append(f"{ps(value)} at {corner} ({literal(pin)})")
        ports = ", ".join(literal(name) for name in bases)
        rows.append([f"{label} ({ports})", direction, str(len(bits)), delays[0], delays[1], boundary] + slacks)
    budget_table = table(stamp.title("Port budgets and worst port slack in mode func", estimate=True),
                         ["interface", "direction", "bits", "max delay (ps)", "min delay (ps)", "driver or load",
                          "worst setup (ps)", "worst hold (ps)"], rows)

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                found = signoff.parsed(
                    "clocks", f"port_skew/{mode}/{corner}/{clock}",
                    r"([\d.e+-]+) ns \(at most ([\d.e+-]+)\), (\S+) at ([\d.e+-]+), mean ([\d.e+-]+); "
                    r"(\d+) of (\d+) port registers over")
                offset = math.copysign(float(found.group(1)), float(found.group(4)) - float(found.group(5)))
                rows.append([literal(mode), corner, literal(clock), count(float(found.group(7))), ps(offset),
                             f"{float(found.group(2)) * 1000:.2f}", literal(found.group(3)), found.group(6)])
    window_table = table(stamp.title("Clock arrival of the port registers against the mean register arrival",
                                     estimate=True),
                         ["mode", "corner", "clock", "port registers", "farthest (ps)", "window (ps)",
                          "farthest register", "outside"], rows)
    return budget_table, window_table


# clocks

def clock_table(signoff, timings, stamp):
    spans = {}
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                arrivals = timings[(mode, corner)].sinks.get(clock)
                if not arrivals:
                    raise Missing(f"clock arrivals of {clock} in timing/{mode}/{corner}/sta.tsv")
                spans[(mode, corner, clock)] = (signoff.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns"),
                                                min(arrivals), max(arrivals), len(arrivals))
    same = all(abs(a - b) < 0.00005 for corner in CORNERS for clock in CLOCKS
               for a, b in zip(spans[("shift", corner, clock)], spans[("func", corner, clock)]))
    rows = []
    for mode in (("func",) if same else MODES):
        for clock in CLOCKS:
            for corner in CORNERS:
                mean, early, late, registers = spans[(mode, corner, clock)]
                rows.append([literal(mode), literal(clock), corner, count(registers), ps(mean, False),
                             ps(early, False), ps(late, False), ps(late - early, False)])
    text = table(stamp.title("Clock insertion and skew at the registers"),
                 ["mode", "clock", "corner", "registers", "mean insertion (ps)", "earliest (ps)", "latest (ps)",
                  "skew (ps)"], rows)
    slew = signoff.parsed("clocks", "slew/func/TT",
                          r"([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over")
    notes = []
    if same:
        notes.append("Mode ``shift`` gives the same arrivals to 0.05 ps.")
    notes.append(f"The slowest clock-pin edge at the typical corner is {float(slew.group(1)):.1f} ps at "
                 f"{literal(slew.group(3))}, against {float(slew.group(2)):g} ps, with {slew.group(4)} of "
                 f"{count(float(slew.group(5)))} pins over (run {stamp.run}).")
    return text, " ".join(notes)


def sram_lead_table(flow, stamp):
    text = read_text(flow / "cts.log", "the log of the clock tree stage")
    reports = {}
    pattern = (r"^sram clock lead (\S+): (-?[\d.]+) to (-?[\d.]+) ps over the mean register arrival of "
               r"(-?[\d.]+) ps\n((?:  \S+ -?[\d.]+\n)+)")
    for found in re.finditer(pattern, text, re.M):
        leads = [line.split() for line in found.group(5).splitlines()]
        reports[found.group(1)] = (float(found.group(4)), [(float(lead), macro) for macro, lead in leads])
    rows = []
    for scene, corner in (("func_fast", "fast"), ("func_slow", "slow")):
        if scene not in reports:
            raise Missing(f"the SRAM clock lead of {scene} in the log of the clock tree stage")
        mean, leads = reports[scene]
        least, most = min(leads), max(leads)
        rows.append([corner, str(len(leads)), f"{mean:.1f}", f"{least[0]:.1f} ({literal(least[1])})",
                     f"{most[0]:.1f} ({literal(most[1])})"])
    return table(stamp.title("SRAM clock lead over the mean register arrival, clock tree stage", estimate=True),
                 ["corner", "macros", "mean register arrival (ps)", "least lead (ps)", "greatest lead (ps)"], rows)


# power and drop

def power_table(signoff, stamp):
    total = signoff.parsed("power", "total", r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
    annotated = signoff.parsed("power", "annotated", r"([\d.]+) % \(at least [\d.]+\), of (\d+) pins")
    run_log = read_text(signoff.folder / "activity" / "run.log", "the log of the workload simulation")
    cycles = search(r"^SIGNOFF clock clk [\d.]+ (\d+)$", run_log, "the clk cycles of the workload simulation")
    rows = []
    for name, label in (("power_mw", "total"), ("internal_power_mw", "internal"),
                        ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"),
                        ("clock_power_mw", "clock network"), ("sequential_power_mw", "registers"),
                        ("combinational_power_mw", "logic"), ("macro_power_mw", "SRAM macros")):
        rows.append([label, f"{signoff.figure(name):.1f}"])
    text = table(stamp.title("Power of the workload"), ["part", "power (mW)"], rows)
    source = (f"The activity comes from the sign-off's own simulation of the final netlist on the bench run "
              f"``{total.group(2)}``, {signoff.figure('workload_ns'):,.0f} ns or {int(cycles.group(1)):,} cycles of "
              f"``clk``, which gives the activity of {float(annotated.group(1)):g}% of "
              f"{int(annotated.group(2)):,} pins. The power is taken in mode ``{total.group(3)}`` at the "
              f"{total.group(4)} corner.")
    return text, source


def drop_table(signoff, stamp, picture_name):
    rows = []
    notes = signoff.note("ir", r"static, with ideal supplies: (.+)$").group(1)
    feeds = dict(re.findall(r"(\w+) over (its \d+ pin shapes on \w+)", notes))
    for rail in RAILS:
        found = signoff.parsed("ir", f"drop/{rail}",
                               r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)")
        log = read_text(signoff.folder / "ir" / f"{rail}.log", f"the drop analysis of {rail}")
        average = float(search(r"^Average IR drop\s*:\s*([\d.e+-]+) V", log, f"the average drop of {rail}").group(1))
        if rail not in feeds:
            raise Missing(f"the feed of {rail} in the notes of check ir")
        rows.append([literal(rail), f"{float(found.group(1)):.2f}", f"{float(found.group(3)):.1f}",
                     f"{average * 1000:.2f}", f"{float(found.group(2)):g}",
                     f"{literal(found.group(4))} at ({found.group(5)}, {found.group(6)})", feeds[rail]])
    text = table(stamp.title("Static drop per rail at the workload's power"),
                 ["rail", "worst (%)", "worst (mV)", "mean (mV)", "limit (%)", "worst cell", "fed over"], rows)
    figure = (f".. figure:: ../runs/{picture_name}\n   :width: 720\n\n"
              f"   Drop map of run {stamp.run} at commit {stamp.commit}, ``runs/{picture_name}``, drawn by "
              f"``scripts/results.py`` from the sign-off's voltage at every cell pin: the drop on ``VDD`` on the "
              f"left and the rise on ``VSS`` on the right, each square micron the worst pin in it, from dark blue at no "
              f"drop through green and yellow to red at the 3% limit, with magenta over it and grey where no cell "
              f"pin lies. North is at the top, and the bar below runs from 0 to the limit.\n")
    return text, figure


def drop_map(signoff, path):
    width_um = signoff.figure("die_width_um")
    height_um = signoff.figure("die_height_um")
    # one pixel a square micron, which spans several cell rows, then drawn twice the size
    scale = 1.0
    columns = int(math.ceil(width_um * scale))
    lines = int(math.ceil(height_um * scale))
    # both rails' limits are shares of the VDD supply
    reference = supply_voltage(signoff, "VDD")
    panels = []
    for rail in RAILS:
        supply = supply_voltage(signoff, rail)
        limit = float(signoff.parsed("ir", f"drop/{rail}", r"[\d.]+ % \(at most ([\d.]+)\), .*").group(1))
        xs, ys, volts = [], [], []
        voltage_file = signoff.folder / "ir" / f"{rail}.voltage.csv"
        if not voltage_file.is_file():
            raise Missing(f"the pin voltages of {rail}: no file {voltage_file}")
        with open(voltage_file) as rows:
            reader = csv.reader(rows)
            header = next(reader, None)
            if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
                raise Missing(f"the columns of {voltage_file}")
            for row in reader:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
        if not volts:
            raise Missing(f"pin voltages in {voltage_file}")
        drop = numpy.abs(numpy.array(volts) - supply)
        share = drop / (limit / 100.0 * reference)
        column = numpy.clip((numpy.array(xs) * scale).astype(int), 0, columns - 1)
        line = numpy.clip(((height_um - numpy.array(ys)) * scale).astype(int), 0, lines - 1)
        worst = numpy.full((lines, columns), -1.0)
        numpy.maximum.at(worst, (line, column), share)
        panels.append(colours(worst).repeat(2, axis=0).repeat(2, axis=1))
    gap = numpy.full((panels[0].shape[0], 16, 3), 255, numpy.uint8)
    picture = numpy.concatenate([panels[0], gap, panels[1]], axis=1)
    bar = colours(numpy.tile(numpy.linspace(0.0, 1.0, picture.shape[1]), (20, 1)))
    blank = numpy.full((8, picture.shape[1], 3), 255, numpy.uint8)
    write_png(path, numpy.concatenate([picture, blank, bar], axis=0))


def supply_voltage(signoff, rail):
    log = read_text(signoff.folder / "ir" / f"{rail}.log", f"the drop analysis of {rail}")
    return float(search(r"^Supply voltage\s*:\s*([\d.e+-]+) V", log, f"the supply of {rail}").group(1))


def colours(share):
    stops = numpy.array([[0, 0, 96], [0, 64, 255], [0, 200, 80], [255, 230, 0], [230, 0, 0]], float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    image = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    image[share > 1.0] = [255, 0, 255]
    image[share < 0] = [90, 90, 90]
    return image.astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# latency and throughput

def bench_table(signoff, sim16, stamp):
    period = signoff.figure("period_clk_ns")
    latency_limit = float(signoff.parsed("goals", "bench_latency_cycles", r"[\d.]+ \(at most ([\d.]+)\)").group(1))
    pixel_cycles = float(signoff.parsed("goals", "superblock_pixel_cycles",
                                        r"[\d.]+ \(at most ([\d.]+)\)").group(1))
    widths = [(signoff.figure("bench_satd_pixels"), signoff.figure("bench_latency_cycles"),
               signoff.figure("bench_superblock_cycles"), period,
               f"the sign-off's bench check on the RTL, run {stamp.run}")]
    if widths[0][0] != 32:
        raise Missing(f"the bench at 32 pixels a cycle (the sign-off's bench ran at {widths[0][0]:g})")
    log = read_text(sim16 / SIM16_WORKLOAD, "the workload run at 16 pixels")
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"BENCH FAIL", log):
        raise Missing("a passing workload run at 16 pixels")
    figures = {name: float(search(rf"^FIGURE {name} ([\d.]+)$", log, f"FIGURE {name} of the 16-pixel workload").group(1))
               for name in ("satd_pixels", "latency_cycles", "superblock_cycles")}
    sim_period = float(search(r"period ([\d.]+) ns", log, "the clock period of the 16-pixel workload").group(1))
    if figures["satd_pixels"] != 16:
        raise Missing(f"the workload at 16 pixels a cycle (the simulation ran at {figures['satd_pixels']:g})")
    widths.append((16.0, figures["latency_cycles"], figures["superblock_cycles"], sim_period,
                   f"``scripts/sim16.sh`` on the RTL, run {stamp.run}"))
    rows = []
    for pixels, latency, cycles, clock, source in widths:
        cycle_limit = pixel_cycles / pixels
        rate = 1000.0 / (cycles * clock)
        needed = SUPERBLOCKS_PER_US_AT_32 * pixels / 32
        rows.append([f"{pixels:g}", f"{latency:g}", f"{latency_limit:g}", f"{cycles:,.0f}", f"{cycle_limit:,.0f}",
                     f"{rate:.3f}", f"{needed:.2f}", source])
    return table(stamp.title("Latency and throughput of the bench's sustained workload"),
                 ["pixels a cycle", "latency (cycles)", "limit (cycles)", "superblock (cycles)", "limit (cycles)",
                  "superblocks per us", "needed (per us)", "from"], rows)


# size

def size_table(signoff, checks, flow, platform, stamp):
    slvt = read_text(checks / "slvt.log", "the SLVT check")
    verdict = search(r"^CHECK slvt_share (PASS|FAIL) ([\d.]+)% of (\d+) standard cells are SLVT, against at most "
                     r"([\d.]+)%$", slvt, "the verdict of the SLVT check")
    slvt_cells = search(r"^FIGURE slvt_cells (\d+)$", slvt, "FIGURE slvt_cells of the SLVT check").group(1)
    floorplan = read_text(checks / "floorplan.log", "the floorplan check")
    start = search(r"^CHECK start_utilization (PASS|FAIL) ([\d.]+)% of the core in cells and macros, against (.+)$",
                   floorplan, "the verdict of the starting utilization check")
    macros = search(r"^FIGURE macros (\d+)$", floorplan, "FIGURE macros of the floorplan check").group(1)
    holds = hold_buffers(flow, platform)
    rows = [
        ["cells after synthesis", count(signoff.figure("synth_cells")), "sign-off size check"],
        ["standard cells placed, without taps and fill", count(signoff.figure("placed_cells")),
         "sign-off placement check"],
        ["standard cell area", f"{signoff.figure('cell_area_um2'):,.1f} um2", "sign-off placement check"],
        [f"macro area, {macros} SRAM macros", f"{signoff.figure('macro_area_um2'):,.1f} um2",
         "sign-off placement check"],
        ["die", f"{signoff.figure('die_width_um'):.2f} x {signoff.figure('die_height_um'):.2f} um, "
                f"{signoff.figure('die_area_um2'):,.0f} um2", "sign-off placement check"],
        ["core", f"{signoff.figure('core_width_um'):.2f} x {signoff.figure('core_height_um'):.2f} um, "
                 f"{signoff.figure('core_area_um2'):,.0f} um2", "sign-off placement check"],
        ["starting utilization", f"{float(start.group(2)):.2f}% against {start.group(3)} ({start.group(1)})",
         "floorplan check"],
        ["utilization of the routed layout", f"{signoff.figure('utilisation_pct'):.2f}%",
         "sign-off placement check"],
        ["SLVT share", f"{float(verdict.group(2)):.2f}%, {int(slvt_cells):,} of {int(verdict.group(3)):,} "
                       f"standard cells, "
                       f"against at most {float(verdict.group(4)):g}% ({verdict.group(1)})", "SLVT check"],
        ["hold buffers", f"{holds[0]:,}, of which {holds[1]:,} drive a net that reaches a macro pin",
         "``scripts/count_hold_buffers.py`` on the final DEF"],
    ]
    return table(stamp.title("Cells, area and utilization"), ["figure", "value", "from"], rows)


def hold_buffers(flow, platform):
    layout = flow / "final.def"
    if not layout.is_file():
        raise Missing(f"the final DEF of the flow: no file {layout}")
    counted = subprocess.run([sys.executable, "-B", str(SCRIPTS / "count_hold_buffers.py"), "--def", str(layout),
                              "--platform", str(platform)], capture_output=True, text=True)
    if counted.returncode != 0:
        raise Missing(f"the hold buffers (count_hold_buffers.py ended with {counted.returncode}: "
                      f"{counted.stderr.strip()[-300:]})")
    total = search(r"^FIGURE hold_buffers (\d+)$", counted.stdout, "FIGURE hold_buffers")
    at_macros = search(r"^FIGURE hold_buffers_at_macro_inputs (\d+)$", counted.stdout,
                       "FIGURE hold_buffers_at_macro_inputs")
    return int(total.group(1)), int(at_macros.group(1))


# routing and DRC

def routing_table(signoff, flow, stamp):
    route = read_text(flow / "route.log", "the log of the route stage")
    markers = last(r"^(\w[\w ]*) route: (\d+) markers left$", route, "the router markers left by the route stage")
    rules = signoff.parsed("routing", "rules", r"(\d+) violations")
    opens = signoff.parsed("routing", "opens", r"(\d+) of (\d+) signal nets open")
    shorts = signoff.parsed("routing", "shorts", r"(\d+) shorts")
    windows = signoff.note("drc", r"the deck ran on (\d+) of the die's (\d+) windows")
    stock = signoff.note("drc", r"(\d+) markers lie in (\d+) rules that stock blocks break too")
    rows = [
        ["router markers at the end of the route stage", markers.group(2),
         f"the route stage's last report ({markers.group(1)} route)"],
        ["router markers, checked afresh", f"{count(signoff.figure('router_violations'))} ({rules.group(1)} on "
                                           f"the rules)", "sign-off routing check"],
        ["open and shorted nets", f"{opens.group(1)} open of {int(opens.group(2)):,} signal nets, "
                                  f"{shorts.group(1)} shorts", "sign-off routing check"],
        ["DRC violations", count(signoff.figure("drc_violations")),
         f"sign-off DRC on {windows.group(1)} of the die's {windows.group(2)} windows"],
        ["DRC markers of rules that stock blocks break too, not judged",
         f"{count(signoff.figure('drc_stock_markers'))} in {stock.group(2)} rules", "sign-off DRC"],
    ]
    return table(stamp.title("Router markers and DRC"), ["figure", "value", "from"], rows)


def project_checks(checks):
    logs = sorted(checks.glob("*.log"))
    if not logs:
        raise Missing(f"the logs of the project's checks in {checks}")
    verdicts = []
    for log in logs:
        verdicts += re.findall(r"^CHECK (\S+) (PASS|FAIL) (.+)$", log.read_text(errors="replace"), re.M)
    if not verdicts:
        raise Missing(f"a verdict of the project's checks in {checks}")
    failed = [f"{literal(name)} ({reason})" for name, verdict, reason in verdicts if verdict == "FAIL"]
    passed = len(verdicts) - len(failed)
    sentence = f"Of the project's own checks on the same layout, {passed} of {len(verdicts)} pass"
    return sentence + (f", and these fail: {'; '.join(failed)}." if failed else ".")


def results_document(arguments, stamp, picture_name, signoff):
    timings = {(mode, corner): Timing(arguments.signoff, mode, corner) for mode in MODES for corner in CORNERS}
    slacks = slack_table(signoff, stamp)
    budgets, window = port_tables(signoff, timings, stamp)
    clocks, clock_notes = clock_table(signoff, timings, stamp)
    leads = sram_lead_table(arguments.flow, stamp)
    power, activity = power_table(signoff, stamp)
    drops, figure = drop_table(signoff, stamp, picture_name)
    bench = bench_table(signoff, arguments.sim16, stamp)
    size = size_table(signoff, arguments.checks, arguments.flow, arguments.platform, stamp)
    routing = routing_table(signoff, arguments.flow, stamp)
    failed = signoff.failed_checks()
    verdict = f"The sign-off command gives SIGNOFF {signoff.verdict}"
    verdict += (f", with these checks not passed: {', '.join(failed)}." if failed
                else ", every one of its checks passing or not applying.")
    verdict += " " + project_checks(arguments.checks)
    period = signoff.figure("period_clk_ns")
    variation, macro_derate = derate_text(timings[("func", "SS")].derates, "the constraints of timing/func/SS")

    return f"""..
   Generated by scripts/results.py from the sign-off output, the flow's logs, the project's checks and the
   16-pixel simulation of run {stamp.run} at commit {stamp.commit}. Edit the script, not this file.

Quailfinch-MD results
=====================

Quailfinch-MD is one flat ASAP7 block, ``quailfinch_md``, clocked at {1 / period:.2f} GHz ({period:g} ns). These
tables give chip integration the results of one whole sign-off beside the routed block, its netlist, constraints
and bus plan. Every figure comes from run {stamp.run}, a whole ``make signoff`` of commit {stamp.commit}, and each
table names it.
{verdict}

The kit has timing views at the typical corner only for the SRAM macros, which are timed at the slow and fast
corners under a {macro_derate} derate. Every setup and hold slack, the port figures and the SRAM clock lead therefore rest
on those views, and their tables are marked as estimates.

Timing
------

Slack is the worst over every path of the mode, at each corner, with parasitics extracted from the final layout
and {variation} OCV. The worst path is the one that sets the figure.

{slacks}
Port budgets count from the mean clock arrival at the registers. The worst slack of an input interface is that
of the worst register whose own worst path starts at one of its bits, which at a pin register is the path from
its pin, and the worst slack of an output interface is that of its worst bit. Both are taken over the three
corners.

{budgets}
The port budgets hold only while the registers on port paths are clocked near the mean arrival. The window is
the specification's 5% of the period for ``clk`` in ``func``, and the sign-off's own bound elsewhere.

{window}
Clocks
------

Insertion is the mean clock arrival at the registers of each clock, from its pin, and skew is the spread between
the earliest and the latest register. Macro clock pins are not counted here.

{clocks}
{clock_notes}

The SRAM clock pins hang on a branch of their own that runs ahead of the register tree, so that the macros' input
hold is met by skew. The sign-off output holds no clock arrival at a macro pin, so the lead is the one that the
flow measures after the clock tree stage's repair, on placement-estimated wires. The plan asks for at least
{PLANNED_SRAM_LEAD_PS:g} ps at the fast corner.

{leads}
Power and static drop
---------------------

{activity}

{power}
The static drop is taken at that power with ideal supplies at the block's top-layer pins.

{drops}
{figure}
Latency and throughput
----------------------

Latency runs from a depth's last prediction beat at the west pins to its last decision record at the east pins,
and the superblock time is the cycles between superblocks, in a sustained workload without backpressure. The
throughput needed scales with the pixels a cycle.

{bench}
Size
----

{size}
Routing and DRC
---------------

{routing}"""


# hand-off views

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\r?\n)|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+)|(.)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, name):
    tokens = []
    for found in LIBERTY_TOKEN.finditer(text):
        if found.group(3) is not None:
            raise Missing(f"a readable {name}: stray '{found.group(3)}' at offset {found.start()}")
        if found.group(2) is not None:
            tokens.append(found.group(2))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Missing(f"a readable {name}: a brace closes nothing")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].simple[token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if following != "(":
            raise Missing(f"a readable {name}: '{token}' is followed by '{following}'")
        end = tokens.index(")", index + 2)
        arguments = [part.strip('"') for part in tokens[index + 2:end] if part != ","]
        index = end + 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(token, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(token, []).append(arguments)
    if len(stack) != 1:
        raise Missing(f"a readable {name}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Missing(f"one library group in {name}")
    return libraries[0]


def numbers(argument_list):
    return [float(value) for argument in argument_list for value in argument.split(",") if value.strip()]


class Liberty:
    def __init__(self, path, name):
        self.name = name
        self.library = parse_liberty(read_text(path, name), name)
        time_unit = self.library.simple.get("time_unit")
        units = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
        if time_unit not in units:
            raise Missing(f"a time unit of ps or ns in {name} (it gives {time_unit})")
        self.to_ps = units[time_unit]
        load_unit = self.library.complex.get("capacitive_load_unit", [[]])[0]
        if len(load_unit) != 2 or load_unit[1].lower() not in ("ff", "pf"):
            raise Missing(f"the capacitive load unit of {name}")
        self.ff_per_unit = float(load_unit[0]) * (1.0 if load_unit[1].lower() == "ff" else 1000.0)
        self.templates = {group.arguments[0]: group for group in self.library.find("lu_table_template")}
        cells = [cell for cell in self.library.find("cell") if cell.arguments == ["quailfinch_md"]]
        if len(cells) != 1:
            raise Missing(f"cell quailfinch_md in {name}")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            for pin in ([group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []):
                self.pins[pin.arguments[0]] = pin

    def pin(self, name):
        if name not in self.pins:
            raise Missing(f"pin {name} in {self.name}")
        return self.pins[name]

    def arcs(self, pin, timing_type, related):
        return [arc for arc in self.pin(pin).find("timing")
                if arc.simple.get("timing_type") == timing_type and arc.simple.get("related_pin") == related]

    def value(self, arc, table, query):
        tables = arc.find(table)
        if len(tables) != 1:
            raise Missing(f"one {table} table in an arc of {self.name}")
        found = tables[0]
        rows = [numbers([argument]) for argument in found.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise Missing(f"values of a {table} table in {self.name}")
        template_name = found.arguments[0]
        if template_name == "scalar":
            return rows[0][0] * self.to_ps
        template = self.templates.get(template_name)
        if template is None:
            raise Missing(f"table template {template_name} in {self.name}")
        axes = []
        for number in (1, 2):
            variable = template.simple.get(f"variable_{number}")
            if variable is None:
                continue
            index = found.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if index is None or variable not in query:
                raise Missing(f"the index {variable} of template {template_name} in {self.name}")
            scale = self.ff_per_unit if "capacitance" in variable else self.to_ps
            axes.append((numbers(index[0]), query[variable] / scale))
        if len(axes) == 1:
            return interpolate(axes[0][0], [row[0] for row in rows] if len(rows) > 1 else rows[0],
                               axes[0][1], self.name) * self.to_ps
        along = [interpolate(axes[1][0], row, axes[1][1], self.name) for row in rows]
        return interpolate(axes[0][0], along, axes[0][1], self.name) * self.to_ps


def interpolate(index, values, at, name):
    if len(index) != len(values):
        raise Missing(f"a table of {name} whose index and values agree in length")
    if len(index) == 1:
        return values[0]
    if at < index[0] or at > index[-1]:
        raise Missing(f"a table of {name} that covers {at:g}")
    for number in range(len(index) - 1):
        low, high = index[number], index[number + 1]
        if low <= at <= high:
            return values[number] + (values[number + 1] - values[number]) * (at - low) / (high - low)
    raise Missing(f"a table of {name} that covers {at:g}")


IDEAL = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "constrained_pin_transition": 0.0}


def insertion(liberty, clock):
    figures = []
    for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs = [arc for arc in liberty.pin(clock).find("timing") if arc.simple.get("timing_type") == timing_type]
        if len(arcs) != 1:
            raise Missing(f"one {timing_type} arc on {clock} in {liberty.name}")
        figures.append(liberty.value(arcs[0], "cell_rise", IDEAL))
    return figures


def worst_constraint(liberty, pins, timing_type, clock="clk"):
    worst = None
    for pin in pins:
        for arc in liberty.arcs(pin, timing_type, clock):
            for table in ("rise_constraint", "fall_constraint"):
                if arc.find(table):
                    value = liberty.value(arc, table, IDEAL)
                    if worst is None or value > worst[0]:
                        worst = (value, pin)
    if worst is None:
        raise Missing(f"a {timing_type} arc on {', '.join(sorted(pins)[:3])} in {liberty.name}")
    return worst


def output_delays(liberty, pins, loads, clock="clk"):
    late, early, early_arcs = None, None, 0
    for pin in pins:
        if pin not in loads:
            raise Missing(f"the load of {pin} in the hand-off constraints")
        query = dict(IDEAL, total_output_net_capacitance=loads[pin])
        arcs = liberty.arcs(pin, "rising_edge", clock)
        plain = [arc for arc in arcs if "sdf_cond" not in arc.simple]
        conditioned = [arc for arc in arcs if "sdf_cond" in arc.simple]
        if len(plain) != 1:
            raise Missing(f"one clock-to-output arc from {clock} to {pin} in {liberty.name}")
        early_arc = conditioned[0] if conditioned else plain[0]
        early_arcs += bool(conditioned)
        slowest = max(liberty.value(plain[0], table, query) for table in ("cell_rise", "cell_fall"))
        fastest = min(liberty.value(early_arc, table, query) for table in ("cell_rise", "cell_fall"))
        if late is None or slowest > late[0]:
            late = (slowest, pin)
        if early is None or fastest < early[0]:
            early = (fastest, pin)
    return late, early, early_arcs


def read_lef(path):
    text = read_text(path, "the abstract")
    size = search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, "the size of the abstract")
    supplies = {}
    signal_pins = 0
    pin, use, layer = None, None, None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif words[0] == "USE" and pin:
            use = words[1]
            if use in ("POWER", "GROUND"):
                supplies[pin] = {"use": use, "layers": {}, "widths": set()}
            else:
                signal_pins += 1
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin in supplies and layer:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            supplies[pin]["layers"][layer] = supplies[pin]["layers"].get(layer, 0) + 1
            supplies[pin]["widths"].add(round(min(x2 - x1, y2 - y1), 3))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not supplies:
        raise Missing("supply pins in the abstract")
    return (float(size.group(1)), float(size.group(2))), supplies, signal_pins


def scan_clocks(liberty, pins):
    clocks = {}
    for pin in pins:
        related = {arc.simple.get("related_pin") for arc in liberty.pin(pin).find("timing")
                   if arc.simple.get("timing_type") in ("setup_rising", "rising_edge")}
        if len(related) != 1:
            raise Missing(f"one clock for the arcs of {pin} in {liberty.name} (it gives {sorted(related)})")
        clocks.setdefault(related.pop(), []).append(pin)
    return clocks


def readback_lines(handoff, wanted):
    if not wanted:
        return None
    text = ""
    for view in ("slow", "fast", "shift_slow", "shift_fast", "lef"):
        text += read_text(handoff / f"readback_{view}.log", f"the log of the {view} view read back") + "\n"
    return text


def scan_readback(text, view, pins):
    figures = {}
    for pin, setup, hold, clock in re.findall(rf"^readback {view} (scan_in\[\d+\]): setup (-?[\d.]+) ps, "
                                              rf"hold (-?[\d.]+) ps, to (\S+)$", text, re.M):
        figures[pin] = (float(setup), float(hold), clock)
    for pin, earliest, latest, clock in re.findall(rf"^readback {view} (scan_out\[\d+\]): clock to output "
                                                   rf"(-?[\d.]+) ps earliest, (-?[\d.]+) ps latest, from (\S+)$",
                                                   text, re.M):
        figures[pin] = (float(earliest), float(latest), clock)
    lacking = sorted(set(pins) - set(figures))
    if lacking:
        raise Missing(f"the read-back figures of {', '.join(lacking[:4])} in the {view} view's log")
    search(rf"^readback {view}: setup and hold at {sum(pin.startswith('scan_in') for pin in pins)} scan inputs, "
           rf"clock to output at {sum(pin.startswith('scan_out') for pin in pins)} scan outputs$", text,
           f"the closing line of the {view} view's read-back")
    return figures


def agree(script, tool, what):
    if abs(script - tool) > 0.06:
        raise Missing(f"agreement on {what} between the view ({script:.2f} ps) and its read-back ({tool:.1f} ps)")


def handoff_constraints(handoff, mode, scan_en):
    what = f"the hand-off constraints of mode {mode}"
    constraints = read_text(handoff / f"quailfinch_md_{mode}.sdc", what)
    drivers = len(re.findall(r"^set_driving_cell\b", constraints, re.M))
    loads = {port: float(value) for value, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", constraints, re.M)}
    derates = {}
    for side, value, cell in re.findall(r"^set_timing_derate (?:-cell_delay )?-(early|late) ([\d.]+)"
                                        r"(?: \[get_lib_cells \{[^/}]*/([^}]+)\}\])?$", constraints, re.M):
        derates[(cell, side)] = float(value)
    if not loads:
        raise Missing(f"the port loads of {what}")
    if not re.search(rf"^set_case_analysis {scan_en} \[get_ports \{{scan_en\}}\]", constraints, re.M):
        raise Missing(f"scan_en held at {scan_en} in {what}")
    return drivers, loads, derate_text(derates, what)


def view_document(arguments):
    handoff = arguments.handoff
    name = arguments.handoff_run
    views = {corner: Liberty(handoff / f"quailfinch_md_{corner}.lib", f"the {corner} timing view")
             for corner in ("slow", "fast")}
    shift_views = {corner: Liberty(handoff / f"quailfinch_md_shift_{corner}.lib", f"the shift {corner} timing view")
                   for corner in ("slow", "fast")}
    libraries = [liberty.library.arguments[0] for liberty in list(views.values()) + list(shift_views.values())]
    if len(set(libraries)) != len(libraries):
        raise Missing(f"a library name of its own in each timing view (they give {', '.join(libraries)})")
    size, supplies, signal_pins = read_lef(handoff / "quailfinch_md.lef")
    sessions = {}
    for corner in ("slow", "fast"):
        log = read_text(handoff / f"{corner}.log", f"the log of the {corner} view session")
        for mode in MODES:
            found = last(rf"^views {mode} {corner}: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$", log,
                         f"the timing of mode {mode} in the {corner} view session")
            sessions[(mode, corner)] = (float(found.group(1)), float(found.group(2)))
    drivers, loads, (variation, macro_derate) = handoff_constraints(handoff, "func", 0)
    shift_drivers, shift_loads, shift_derates = handoff_constraints(handoff, "shift", 1)
    if shift_derates != (variation, macro_derate):
        raise Missing("the same derates in the hand-off constraints of both modes")

    rows = []
    for corner, liberty in views.items():
        for clock in CLOCKS:
            early, late = insertion(liberty, clock)
            rows.append([corner, literal(clock), f"{early:.1f}", f"{late:.1f}"])
    clock_text = table(f"Clock insertion from the clock pin in the timing views, {name}",
                       ["view", "clock", "earliest (ps)", "latest (ps)"], rows)
    shift_insertion = max(abs(a - b) for corner in views for clock in CLOCKS
                          for a, b in zip(insertion(views[corner], clock), insertion(shift_views[corner], clock)))
    insertion_note = ("The shift views give the same insertion." if shift_insertion < 0.05 else
                      f"The shift views give an insertion up to {shift_insertion:.1f} ps away from these.")

    rows = []
    lacking = set()
    early_note = []
    for corner, liberty in views.items():
        west = [pin for pin in liberty.pins if WEST_INPUTS.match(pin)]
        east = [pin for pin in liberty.pins if EAST_OUTPUTS.match(pin)]
        if not west or not east:
            raise Missing(f"the west inputs and the east outputs in {liberty.name}")
        setup = worst_constraint(liberty, west, "setup_rising")
        hold = worst_constraint(liberty, west, "hold_rising")
        ready_setup = worst_constraint(liberty, ["dec_ready"], "setup_rising")
        ready_hold = worst_constraint(liberty, ["dec_ready"], "hold_rising")
        late, early, early_arcs = output_delays(liberty, east, loads)
        if early_arcs < len(east):
            early_note.append(corner)
        rows.append([corner, f"{setup[0]:.1f} ({literal(setup[1])})", f"{hold[0]:.1f} ({literal(hold[1])})",
                     f"{ready_setup[0]:.1f}", f"{ready_hold[0]:.1f}",
                     f"{late[0]:.1f} ({literal(late[1])})", f"{early[0]:.1f} ({literal(early[1])})"])
        lacking |= {pin for pin, group in liberty.pins.items()
                    if group.simple.get("direction") == "output" and not group.find("timing")}
    port_text = table(f"Worst setup and hold at the west inputs and the east pins in the timing views, {name} "
                      f"(estimate)",
                      ["view", "west setup (ps)", "west hold (ps)", "``dec_ready`` setup (ps)",
                       "``dec_ready`` hold (ps)", "east clock to output, latest (ps)",
                       "east clock to output, earliest (ps)"], rows)

    rows = []
    scan = {}
    shift_early_note = []
    pin_capacitances = set()
    for corner, liberty in shift_views.items():
        scan_in = sorted((pin for pin in liberty.pins if pin.startswith("scan_in[")), key=port_index)
        scan_out = sorted((pin for pin in liberty.pins if pin.startswith("scan_out[")), key=port_index)
        if not scan_in or len(scan_in) != len(scan_out):
            raise Missing(f"as many scan inputs as scan outputs in {liberty.name}")
        inputs, outputs = scan_clocks(liberty, scan_in), scan_clocks(liberty, scan_out)
        for clock in CLOCKS:
            if clock not in inputs:
                continue
            chains = [pin for pin in scan_out if pin.replace("scan_out", "scan_in") in inputs[clock]]
            if sorted(outputs.get(clock, []), key=port_index) != chains:
                raise Missing(f"the same clock at both ends of every chain on {clock} in {liberty.name}")
            setup = worst_constraint(liberty, inputs[clock], "setup_rising", clock)
            hold = worst_constraint(liberty, inputs[clock], "hold_rising", clock)
            late, early, early_arcs = output_delays(liberty, chains, shift_loads, clock)
            if early_arcs < len(chains):
                shift_early_note.append(corner)
            # The router's read-back counts the pin's own capacitance into the load, so the figures that it is held
            # to are read at that sum.
            pin_loads = {pin: shift_loads[pin] + float(liberty.pin(pin).simple["capacitance"]) * liberty.ff_per_unit
                         for pin in chains}
            checked = output_delays(liberty, chains, pin_loads, clock)
            pin_capacitances |= {pin_loads[pin] - shift_loads[pin] for pin in chains}
            scan[(corner, clock)] = (inputs[clock] + chains, setup[0], hold[0], checked[0][0], checked[1][0])
            rows.append([corner, literal(clock), str(len(chains)), f"{setup[0]:.1f} ({literal(setup[1])})",
                         f"{hold[0]:.1f} ({literal(hold[1])})", f"{late[0]:.1f} ({literal(late[1])})",
                         f"{early[0]:.1f} ({literal(early[1])})"])
        if set(inputs) - set(CLOCKS) or set(outputs) != set(inputs):
            raise Missing(f"scan chains on clk and reg_clk alone, at both ends, in {liberty.name}")
    scan_text = table(f"Worst setup and hold at ``scan_in`` and clock to output at ``scan_out`` in the shift views, "
                      f"{name} (estimate)",
                      ["view", "clock", "chains", "setup (ps)", "hold (ps)", "clock to output, latest (ps)",
                       "clock to output, earliest (ps)"], rows)

    rows = []
    for pin, supply in sorted(supplies.items()):
        layers = ", ".join(f"{layer} ({shapes} shapes)" for layer, shapes in sorted(supply["layers"].items()))
        widths = ", ".join(f"{width:g}" for width in sorted(supply["widths"]))
        rows.append([literal(pin), supply["use"].lower(), layers, widths])
    supply_text = table(f"Supply pins of the abstract, {name}",
                        ["pin", "use", "layers", "shape width (um)"], rows)

    load_values = sorted(set(loads.values()))
    east_loads = sorted({loads[pin] for pin in loads if EAST_OUTPUTS.match(pin)})
    scan_loads = sorted({shift_loads[pin] for pin in shift_loads if pin.startswith("scan_out[")})
    conditions = [
        f"The slow view's own session timed the block at {sessions[('func', 'slow')][0]:+.1f} ps of setup and "
        f"{sessions[('func', 'slow')][1]:+.1f} ps of hold, and the fast view's at "
        f"{sessions[('func', 'fast')][0]:+.1f} ps and {sessions[('func', 'fast')][1]:+.1f} ps.",
        f"The constraints that the views were written from hold {drivers} ``set_driving_cell`` lines, so every "
        f"input is timed from an ideal edge and the integrating level gives its own drivers. They keep "
        f"{len(loads)} ``set_load`` lines ({', '.join(f'{value:g} fF' for value in load_values)}), and hold "
        f"``scan_en`` at 0, as mode ``func`` does.",
        f"The figures above are read at transitions of 0 ps on the clock and data pins, and the clock to output "
        f"at the constraints' load on each east output ({', '.join(f'{value:g} fF' for value in east_loads)}). "
        f"The integrating level reads the same tables at its own transitions and loads.",
        f"A setup or hold figure is the constraint at the pin against the rising edge at ``clk``, the largest "
        f"of any bit and edge, and the clock to output counts from the same pin, so the block's clock insertion "
        f"is part of each.",
    ]
    if lacking:
        conditions.append(f"The {len(lacking)} bits of ``scan_out`` carry no timing arc in these views, since "
                          f"``scan_en`` is 0 in mode ``func``."
                          if all(pin.startswith("scan_out") for pin in lacking)
                          else f"These outputs carry no timing arc: "
                               f"{', '.join(literal(pin) for pin in sorted(lacking))}.")
    scan_inputs = [group for liberty in views.values() for pin, group in liberty.pins.items()
                   if pin.startswith("scan_in[")]
    if scan_inputs and all(not any(arc.simple.get("timing_type", "").startswith("hold") for arc in group.find("timing"))
                           for group in scan_inputs):
        conditions.append("``scan_in`` carries no hold arc either, and any setup arc that it has comes from the "
                          "bound on its route in mode ``func``, not from the chains.")
    if early_note:
        conditions.append(f"The {' and '.join(early_note)} view gives no early arc of its own on some east "
                          f"outputs, whose earliest figure is then the late arc's.")
    conditions.append(f"The sessions set {variation} OCV, and time the SRAM macros from their typical-only "
                      f"views under a {macro_derate} derate, so the timing figures are estimates.")

    shift_conditions = [
        f"The shift views time the scan chains' hops into and out of the block. They were written in the same "
        f"sessions from the scenes of mode ``shift``, which timed the block at "
        f"{sessions[('shift', 'slow')][0]:+.1f} ps of setup and {sessions[('shift', 'slow')][1]:+.1f} ps of hold at "
        f"the slow corner and at {sessions[('shift', 'fast')][0]:+.1f} ps and "
        f"{sessions[('shift', 'fast')][1]:+.1f} ps at the fast corner. Their constraints hold {shift_drivers} "
        f"``set_driving_cell`` lines and hold ``scan_en`` at 1.",
        f"A figure at ``scan_in`` is the constraint against the rising edge at the clock pin of its chain, the "
        f"largest of any bit and edge, and the clock to output at ``scan_out`` counts from the same pin at the "
        f"constraints' load ({', '.join(f'{value:g} fF' for value in scan_loads)}), at transitions of 0 ps.",
    ]
    if shift_early_note:
        shift_conditions.append(f"The {' and '.join(sorted(set(shift_early_note)))} shift view gives no early arc "
                                f"of its own on some scan outputs, whose earliest figure is then the late arc's.")
    if all(not liberty.pin("scan_en").find("timing") for liberty in list(views.values()) + list(shift_views.values())):
        shift_conditions.append("``scan_en`` carries no arc in any view, because each mode holds it constant.")

    readback = readback_lines(handoff, arguments.readback)
    rows = []
    for view in ("slow", "fast", "shift_slow", "shift_fast", "lef"):
        label = literal("quailfinch_md.lef" if view == "lef" else f"quailfinch_md_{view}.lib")
        if readback is None:
            rows.append([label, "not read back by any tool for this document"])
            continue
        text = readback
        if view == "lef":
            found = search(r"^readback lef: macro (\S+), ([\d.]+) by ([\d.]+) um, (\d+) pins$", text,
                           "the abstract's line in the read-back log")
            supply_lines = re.findall(r"^readback lef supply (\S+) (\w+): (.+)$", text, re.M)
            if not supply_lines:
                raise Missing("the abstract's supply lines in the read-back log")
            supply = "; ".join(f"{pin} {layers.replace('=', ' with ')} shapes" for pin, _, layers in supply_lines)
            rows.append([label, f"read back by the router: macro {literal(found.group(1))}, {found.group(2)} by "
                                f"{found.group(3)} um, {found.group(4)} pins; {supply}"])
            continue
        found = search(rf"^readback liberty {view}: library (\S+), cell (\S+), (\d+) pins, (.+)$", text,
                       f"the {view} view's line in the read-back log")
        roles = dict(part.split("=") for part in found.group(4).split())
        for role in ("setup", "hold", "Reg_Clk_to_Q"):
            if role not in roles:
                raise Missing(f"the {role} arcs of the {view} view in the read-back log")
        cell = (f"read back by the router: library {literal(found.group(1))}, cell {literal(found.group(2))}, "
                f"{found.group(3)} pins, {roles['setup']} setup, {roles['hold']} hold and "
                f"{roles['Reg_Clk_to_Q']} clock-to-output arcs")
        if view.startswith("shift_"):
            corner = view.removeprefix("shift_")
            pins = [pin for (at, clock), entry in scan.items() if at == corner for pin in entry[0]]
            figures = scan_readback(text, view, pins)
            for (at, clock), (chain_pins, setup, hold, late, early) in scan.items():
                if at != corner:
                    continue
                inputs = [figures[pin] for pin in chain_pins if pin.startswith("scan_in")]
                outputs = [figures[pin] for pin in chain_pins if pin.startswith("scan_out")]
                if {figure[2] for figure in inputs + outputs} != {clock}:
                    raise Missing(f"the chains on {clock} timed from {clock} in the {view} view's read-back")
                agree(setup, max(figure[0] for figure in inputs), f"the setup at scan_in on {clock} ({view})")
                agree(hold, max(figure[1] for figure in inputs), f"the hold at scan_in on {clock} ({view})")
                agree(late, max(figure[1] for figure in outputs), f"the latest scan_out on {clock} ({view})")
                agree(early, min(figure[0] for figure in outputs), f"the earliest scan_out on {clock} ({view})")
            inputs = sum(pin.startswith("scan_in") for pin in pins)
            cell += (f"; setup and hold at all {inputs} bits of ``scan_in`` and clock to output at all "
                     f"{len(pins) - inputs} bits of ``scan_out``, whose worst figures agree with the view's tables "
                     f"to 0.1 ps")
        rows.append([label, cell])
    readback_text = table(f"Views read back, {name}", ["view", "read back"], rows)
    session_note = ("Each view was read in a session of its own, with one thread (``set_thread_count 1``). The "
                    "read-back of a shift view links it as the one instance of a small design and times its scan "
                    "arcs there, and fails when a bit of ``scan_in`` lacks a setup or hold arc or a bit of "
                    f"``scan_out`` a clock-to-output arc. The router counts the pin's own capacitance into the "
                    f"load of a scan output, so its clock to output is held to the view's tables at that sum, "
                    f"{min(pin_capacitances):.2f} to {max(pin_capacitances):.2f} fF above the constraints' load."
                    if readback else "")

    return f"""..
   Generated by scripts/results.py from the hand-off views ({name}). Edit the script, not this file.

The views behind these figures are those of {name}: the timing views of modes ``func`` and ``shift`` at the
slow and fast corners and the abstract, {size[0]:.2f} by {size[1]:.2f} um with {signal_pins} signal pins.

{clock_text}
{insertion_note}

{port_text}
{supply_text}
{" ".join(conditions[:2])}

{" ".join(conditions[2:4])}

{" ".join(conditions[4:])}

{scan_text}
{" ".join(shift_conditions)}

{readback_text}
{session_note}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views-only", action="store_true",
                        help="write the view figures alone, from --handoff and --handoff-run")
    parser.add_argument("--signoff", type=Path)
    parser.add_argument("--flow", type=Path)
    parser.add_argument("--checks", type=Path)
    parser.add_argument("--sim16", type=Path)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--handoff-run", required=True)
    parser.add_argument("--readback", action="store_true", help="read the logs of make readback in the hand-off folder")
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--run")
    parser.add_argument("--commit")
    parser.add_argument("--pictures", type=Path)
    parser.add_argument("--results", type=Path, default=Path("doc/results.rst"))
    parser.add_argument("--views", type=Path, default=Path("doc/view_figures.rst"))
    arguments = parser.parse_args()

    if arguments.views_only:
        try:
            views = view_document(arguments)
        except Missing as missing:
            print(f"results: {arguments.handoff_run}: missing {missing}", file=sys.stderr)
            sys.exit(1)
        except (ValueError, IndexError, KeyError) as error:
            print(f"results: {arguments.handoff_run}: unreadable input: {error!r}", file=sys.stderr)
            sys.exit(1)
        arguments.views.write_text(views)
        print(f"wrote {arguments.views}")
        return

    absent = [option for option in ("signoff", "flow", "checks", "sim16", "platform", "run", "commit", "pictures")
              if getattr(arguments, option) is None]
    if absent:
        parser.error(f"the results need {', '.join('--' + option for option in absent)}, or give --views-only")
    stamp = Stamp(arguments.run, arguments.commit)
    picture_name = f"{arguments.run}-ir-drop.png"
    try:
        signoff = Signoff(arguments.signoff)
        results = results_document(arguments, stamp, picture_name, signoff)
        views = view_document(arguments)
        arguments.pictures.mkdir(parents=True, exist_ok=True)
        drop_map(signoff, arguments.pictures / picture_name)
    except Missing as missing:
        print(f"results: run {arguments.run}: missing {missing}", file=sys.stderr)
        sys.exit(1)
    except (ValueError, IndexError, KeyError) as error:
        print(f"results: run {arguments.run}: unreadable input: {error!r}", file=sys.stderr)
        sys.exit(1)
    arguments.results.write_text(results)
    arguments.views.write_text(views)
    print(f"wrote {arguments.results}, {arguments.views} and {arguments.pictures / picture_name}")


if __name__ == "__main__":
    main()

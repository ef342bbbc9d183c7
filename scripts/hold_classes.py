"""Group the hold buffers of a layout by the timing path that each one serves, from hold_classes.tcl's tables."""
import argparse
import collections
import csv
import math
import statistics

UNCERTAINTY = 8.0
EARLY = 0.95
LATE = 1.05
FAST_SCENES = ("func_fast", "shift_fast")

# slack that the route stage's hold repair aims for
HOLD_MARGIN = 2.0


class Path:
    def __init__(self, row):
        (_, self.chain, self.scene, self.start, self.start_master, self.launch_leaf, launch, self.end,
         self.end_master, self.capture_leaf, capture, crpr, margin, slack, arrival, chain_delay, self.branch,
         launch_stages, capture_stages, buffers) = row
        self.launch = float(launch) if launch != "-" else math.nan
        self.capture = float(capture)
        self.crpr = float(crpr)
        self.margin = float(margin)
        self.slack = float(slack)
        self.arrival = float(arrival)
        self.chain_delay = float(chain_delay)
        self.launch_stages = int(launch_stages)
        self.capture_stages = int(capture_stages)
        self.buffers = [name for name in buffers.split(",") if name]

    @property
    def fast(self):
        return self.scene in FAST_SCENES

    @property
    def requirement(self):
        return self.margin + UNCERTAINTY

    @property
    def skew(self):
        return self.capture - self.launch

    @property
    def bare_delay(self):
        return self.arrival - self.launch - self.chain_delay

    @property
    def bare_slack(self):
        return self.slack - self.chain_delay

    @property
    def derate(self):
        # the early and late derates on the clock paths below the branch point, and on the data path
        clock = self.capture * (1 - 1 / LATE) + self.launch * (1 / EARLY - 1) - self.crpr
        data = (self.arrival - self.launch) * (1 / EARLY - 1)
        return clock + data

    # buffers that the path still needs, counted from its start, to keep the margin without the rest
    def needs(self, credit=0.0):
        slack = self.bare_slack + credit
        if not self.buffers or slack >= HOLD_MARGIN:
            return 0
        return math.ceil((HOLD_MARGIN - slack) / max(self.chain_delay / len(self.buffers), 1.0))


class Layout:
    def __init__(self, file_name):
        self.buffers = {}
        self.paths = []
        self.hops = {}
        self.registers = []
        with open(file_name) as table:
            for row in csv.reader(table, delimiter="\t"):
                if row[0] == "buffer":
                    self.buffers[row[1]] = row[2]
                elif row[0] == "path":
                    self.paths.append(Path(row))
                elif row[0] == "hop":
                    self.hops[row[2]] = row
                elif row[0] == "register":
                    self.registers.append((row[3], float(row[4])))
        self.slow = {(path.chain, path.end): path for path in self.paths if path.scene == "func_slow"}

        # each buffer belongs to the worst path through it at the fast corner
        self.owner = {}
        for path in self.paths:
            if not path.fast:
                continue
            for name in path.buffers:
                if name not in self.owner or path.slack < self.owner[name].slack:
                    self.owner[name] = path

        # a buffer is needed where some path through it, at either corner, misses the margin without it
        self.needed = set()
        for path in self.paths:
            self.needed.update(path.buffers[:path.needs()])

    def binding(self, path):
        slow = self.slow.get((path.chain, path.end))
        if slow is not None and slow.bare_slack < path.bare_slack:
            return slow
        return path


def unit(name):
    if "/" not in name:
        return "port " + name.split("[")[0]
    return name.split("/")[0].split(".")[0]


def capture_kind(path):
    if "/" not in path.end:
        return "port"
    pin = path.end.split("/")[-1]
    if path.end_master.startswith("fakeram"):
        return "macro " + pin.split("[")[0]
    if pin == "SI":
        return "scan SI"
    if pin == "D":
        return "register D"
    return f"{path.end_master.split('_')[0]} {pin}"


def category(path):
    kind = capture_kind(path)
    if kind.startswith("macro"):
        return "macro input pins"
    if "/" not in path.start or kind == "port":
        return "port paths"
    if kind == "scan SI":
        return "scan shift paths"
    if path.start_master.startswith("fakeram"):
        return "macro outputs to registers"
    if unit(path.start) == unit(path.end):
        return "register to register within a unit"
    return "register to register between units"


def class_key(path):
    return (unit(path.start), unit(path.end), path.launch_leaf, path.capture_leaf, capture_kind(path))


def median(values):
    values = [value for value in values if not math.isnan(value)]
    return statistics.median(values) if values else math.nan


def reason(layout, path):
    bound = layout.binding(path)
    corner = "FF" if bound.fast else "SS"
    if bound.needs() == 0:
        return "met without them"
    if path.needs(path.derate) == 0 and bound is path:
        return f"{corner}, by the derates"
    return corner


def summarize(layout, tree_buffers=()):
    classes = collections.defaultdict(lambda: {"buffers": [], "paths": {}})
    for name, path in layout.owner.items():
        entry = classes[class_key(path)]
        entry["buffers"].append(name)
        entry["paths"][(path.end, path.scene)] = path
    rows = []
    for key, entry in classes.items():
        members = list(entry["paths"].values())
        branch = collections.Counter(path.branch for path in members).most_common(1)[0][0]
        stages = (median([path.launch_stages for path in members]), median([path.capture_stages for path in members]))
        rows.append({
            "key": key,
            "buffers": len(entry["buffers"]),
            "needed": sum(1 for name in entry["buffers"] if name in layout.needed),
            "tree": sum(1 for name in entry["buffers"] if name in tree_buffers),
            "ends": len({path.end for path in members}),
            "launch": median([path.launch for path in members]),
            "capture": median([path.capture for path in members]),
            "skew": median([path.skew for path in members]),
            "crpr": median([path.crpr for path in members]),
            "bare_delay": median([path.bare_delay for path in members]),
            "bare_slack": median([layout.binding(path).bare_slack for path in members]),
            "requirement": median([path.requirement for path in members]),
            "derate": median([path.derate for path in members]),
            "binding": collections.Counter(reason(layout, path) for path in members).most_common(1)[0][0],
            "branch": f"{branch} ({stages[0]:g}/{stages[1]:g})",
            "category": collections.Counter(category(path) for path in members).most_common(1)[0][0],
        })
    rows.sort(key=lambda row: (-row["buffers"], -row["needed"]))
    unowned = [name for name in layout.buffers if name not in layout.owner]
    return rows, unowned


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            lines.append(("   * - " if index == 0 else "     - ") + text if text else
                         ("   * -" if index == 0 else "     -"))
    return "\n".join(lines) + "\n"


def number(value):
    return "" if math.isnan(value) else f"{value:.1f}"


def class_table(rows, unowned, tree):
    header = ["launch", "capture", "launch leaf", "capture leaf", "capture kind", "buffers", "needed"]
    if tree:
        header.append("from the tree stage")
    header += ["endpoints", "launch clock (ps)", "capture clock (ps)", "skew (ps)", "CRPR (ps)",
               "data delay without buffers (ps)", "slack without buffers (ps)", "hold requirement (ps)",
               "derate share (ps)", "binds at", "branch point (stages below)"]
    body = []
    for row in rows[:15]:
        cells = list(row["key"]) + [row["buffers"], row["needed"]]
        if tree:
            cells.append(row["tree"])
        cells += [row["ends"], number(row["launch"]), number(row["capture"]), number(row["skew"]),
                  number(row["crpr"]), number(row["bare_delay"]), number(row["bare_slack"]),
                  number(row["requirement"]), number(row["derate"]), row["binding"], row["branch"]]
        body.append(cells)
    rest = rows[15:]
    cells = [f"other {len(rest)} classes", "", "", "", "", sum(row["buffers"] for row in rest),
             sum(row["needed"] for row in rest)]
    if tree:
        cells.append(sum(row["tree"] for row in rest))
    body.append(cells + [sum(row["ends"] for row in rest)] + [""] * 10)
    if unowned:
        body.append(["on no reported path", "", "", "", "", len(unowned), 0] + ([""] if tree else []) + [""] * 11)
    return list_table(header, body)


def category_table(rows, unowned):
    totals = collections.Counter()
    needed = collections.Counter()
    ends = collections.Counter()
    for row in rows:
        totals[row["category"]] += row["buffers"]
        needed[row["category"]] += row["needed"]
        ends[row["category"]] += row["ends"]
    if unowned:
        totals["on no reported path"] += len(unowned)
    count = sum(totals.values())
    body = [[name, totals[name], needed[name], ends[name], f"{100.0 * totals[name] / count:.1f}"]
            for name, _ in totals.most_common()]
    body.append(["all", count, sum(needed.values()), sum(ends.values()), "100.0"])
    return list_table(["paths", "hold buffers", "needed", "endpoints", "share of buffers (%)"], body)


def unit_table(rows):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["key"][0], row["key"][1], row["key"][4])].append(row)
    body = []
    ranked = sorted(groups.items(), key=lambda item: -sum(row["buffers"] for row in item[1]))
    for key, members in ranked[:15]:
        weight = sum(row["buffers"] for row in members)
        skew, derate, slack = (sum(row["buffers"] * row[name] for row in members) / weight
                               for name in ("skew", "derate", "bare_slack"))
        body.append(list(key) + [weight, sum(row["needed"] for row in members), sum(row["ends"] for row in members),
                                 number(skew), number(derate), number(slack)])
    rest = [row for _, members in ranked[15:] for row in members]
    body.append([f"other {len(ranked) - 15} groups", "", "", sum(row["buffers"] for row in rest),
                 sum(row["needed"] for row in rest), sum(row["ends"] for row in rest), "", "", ""])
    header = ["launch", "capture", "capture kind", "buffers", "needed", "endpoints", "skew (ps)",
              "derate share (ps)", "slack without buffers (ps)"]
    return list_table(header, body)


def hop_table(layout):
    kinds = collections.Counter()
    buffers = collections.Counter()
    needed = collections.Counter()
    for row in layout.hops.values():
        _, _, _, launch_leaf, launch_root, capture_leaf, capture_root, _, _ = row
        if launch_root != capture_root:
            kind = "between clock gates"
        elif launch_leaf != capture_leaf:
            kind = "between leaves of one gate"
        else:
            kind = "on one leaf"
        kinds[kind] += 1
    for name, path in layout.owner.items():
        if category(path) != "scan shift paths":
            continue
        row = layout.hops.get(path.end.rsplit("/", 1)[0])
        if row is None:
            kind = "not traced"
        elif row[4] != row[6]:
            kind = "between clock gates"
        elif row[3] != row[5]:
            kind = "between leaves of one gate"
        else:
            kind = "on one leaf"
        buffers[kind] += 1
        needed[kind] += name in layout.needed
    names = ["between clock gates", "between leaves of one gate", "on one leaf", "not traced"]
    body = [[name, kinds[name], buffers[name], needed[name]] for name in names if kinds[name] or buffers[name]]
    return list_table(["scan hops", "hops", "hold buffers", "needed"], body)


def subtree_table(layout):
    arrivals = collections.defaultdict(list)
    for root, arrival in layout.registers:
        arrivals[root].append(arrival)
    ranked = sorted((statistics.mean(values), root) for root, values in arrivals.items() if root != "reg_clk")
    chosen = ranked[:4] + [entry for entry in ranked[4:-4] if entry[1] == "clk"] + ranked[-4:]
    body = []
    for mean, root in chosen:
        values = arrivals[root]
        name = "ungated tree" if root == "clk" else root.replace("\\", "").removesuffix(".u_icg")
        body.append([name, len(values), f"{mean:.1f}", f"{min(values):.1f}", f"{max(values):.1f}"])
    return list_table(["clock gate", "registers", "mean clock (ps)", "earliest (ps)", "latest (ps)"], body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="table of the routed layout")
    parser.add_argument("tree", help="table of the clock tree stage")
    arguments = parser.parse_args()

    routed = Layout(arguments.routed)
    tree = Layout(arguments.tree)
    rows, unowned = summarize(routed, set(tree.buffers))
    tree_rows, tree_unowned = summarize(tree)

    title = "Hold buffers by path class"
    print(title)
    print("=" * len(title))
    print()
    print(f"The routed layout holds {len(routed.buffers):,} hold buffers, of which "
          f"{sum(1 for name in routed.buffers if name in tree.buffers):,} were placed by the clock tree stage. "
          "Each buffer is counted once, in the class of the worst hold path through it at the fast corner. "
          "The routed layout is timed on its extracted parasitics, and the tree stage on the placement's "
          "estimates.")
    print()
    print("A class is a launch unit, a capture unit, the clock buffers that drive the launch and capture "
          "registers, and the kind of capture pin. Times are medians over a class at the fast corner, with "
          "derates. Skew is the capture clock minus the launch clock before CRPR, and a port launches at the "
          "arrival of its input delay. The data delay and slack without buffers take the chain's delay off the "
          "path, and that slack is the worse of the two corners. The derate share is what the early and late "
          "derates take from the slack on the clock paths below the branch point and on the data path. A "
          f"buffer is needed if some path through it, at either corner, would fall below {HOLD_MARGIN:g} ps of "
          "hold slack without it and the buffers after it. That count is an estimate, since it leaves the "
          "changed loads and wires out.")
    print()
    for heading, layout, table_rows, table_unowned, with_tree in (
            ("Routed layout", routed, rows, unowned, True),
            ("After the clock tree", tree, tree_rows, tree_unowned, False)):
        print(heading)
        print("-" * len(heading))
        print()
        print(category_table(table_rows, table_unowned))
        print(unit_table(table_rows))
        print(class_table(table_rows, table_unowned, with_tree))
        print("Scan hops go from a flop's QN, through any buffers, to the next flop's SI. Two flops are under "
              "one clock gate when the same gate, or the ungated tree, is at the root of both clocks.")
        print()
        print(hop_table(layout))
        print("Clock arrival at the scan flops at the fast corner, early, for the four subtrees that come "
              "earliest, the ungated tree and the four that come latest.")
        print()
        print(subtree_table(layout))


if __name__ == "__main__":
    main()

import argparse
import re

from layout import CheckError, Lef, is_block, is_physical, kit_lefs, need_file, run
from netlist import leaf_cells, read_netlist

SLVT_SHARE_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="quailfinch_md")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    lef = Lef(kit_lefs(arguments.platform))
    counts = leaf_cells(read_netlist(need_file(arguments.netlist)), arguments.top)
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master, count in counts.items():
        macro = lef.macros.get(master)
        if macro is None:
            raise CheckError(f"cell {master} is neither a module of the netlist nor in the kit's LEF")
        if is_block(macro) or is_physical(macro):
            continue
        match = FLAVOUR.search(master)
        if match is None:
            raise CheckError(f"cell {master} has no threshold flavour in its name")
        flavours[match.group(1)] += count
    cells = sum(flavours.values())
    if cells == 0:
        raise CheckError("the netlist holds no standard cell")
    share = 100.0 * flavours["SL"] / cells
    report.figure("standard_cells", cells)
    report.figure("lvt_cells", flavours["L"])
    report.figure("rvt_cells", flavours["R"])
    report.figure("slvt_cells", flavours["SL"])
    report.figure("slvt_share_pct", share)
    report.check("slvt_share", share <= SLVT_SHARE_PCT,
                 f"{share:.2f}% of {cells} standard cells are SLVT, against at most {SLVT_SHARE_PCT:.0f}%")


if __name__ == "__main__":
    run("slvt_share", main)

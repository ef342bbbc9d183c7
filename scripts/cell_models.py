import glob
import os
import re

from layout import CheckError

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def write_cell_models(platform, lef, folder):
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError(f"no cell models under {platform}/verilog/stdcell")
    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as text:
            for match in BLOCK.finditer(text.read()):
                kind, name = match.group(1), match.group(2)
                table = primitives if kind == "primitive" else modules
                table.setdefault(name, match.group(0))

    # the kit ships rvt models only, and the lvt and slvt cells have the same functions
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    written = set()
    for flavour in ("R", "L", "SL"):
        for name, text in modules.items():
            if name.endswith("_ASAP7_75t_R"):
                renamed = name[:-1] + flavour
                lines.append(text.replace(name, renamed, 1))
                written.add(renamed)
    for name, macro in lef.macros.items():
        if name in written or macro.kind.startswith("BLOCK"):
            continue
        if macro.signal_pins("INPUT") or macro.signal_pins("OUTPUT"):
            raise CheckError(f"the kit has no model of {name}")
        lines.append(f"module {name};\nendmodule")

    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as out:
        out.write("\n\n".join(lines) + "\n")
    return path

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (black boxes)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are replaced by the ones given here, or the
    # vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    macros = lef_macros(args.lef[1:])
    allowed = re.compile(args.allow_empty)
    replaced = 0
    black_boxes = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            (black_boxes if allowed.search(cell.name) else missing).append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))
    layout.write(args.out)
    print(f"gds: {replaced} cells from the libraries, black boxes {' '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="",
                        help="cells that may have no layout, as a regular expression")
    args = parser.parse_args()

    # Layer map and LEF/DEF settings come from the platform's technology. The LEF files are
    # given with full paths, because the technology names them relative to the DEF.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    cells = db.Layout()
    for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds"))):
        cells.read(gds)

    # Vias stay as the DEF drew them. Every cell that a LEF defines takes its layout.
    macros = set()
    for lef in args.lef:
        with open(lef) as text:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = cells.cell(cell.name)
        if source is None:
            if allowed and allowed.fullmatch(cell.name):
                print(f"no layout for {cell.name}: kept as its abstract")
                continue
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        print("no layout for cells: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

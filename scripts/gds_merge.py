"""Merge a routed DEF with the layouts of its cells and memories into one GDS."""

import argparse
import os
import sys

import klayout.db as db


def macro_size(lefs, name):
    for path in lefs:
        inside = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:2] == ["MACRO", name]:
                    inside = True
                elif inside and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    sys.exit(f"{path}: {name} has its origin off its corner")
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
                elif inside and words[:2] == ["END", name]:
                    break
    sys.exit(f"no LEF gives the size of {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's cell")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and memories")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="master that has no drawn layout and stays an empty cell")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    # cell layouts that the DEF's components are resolved to, by their FOREIGN names
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # LEF paths are made absolute, because the reader takes relative ones from the DEF's folder
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} holds no cell {args.top}")

    # every placed master must come with a drawn layout, but for the black boxes, which are written empty
    # with only their outline on the kit's boundary layer, as the cells and memories carry theirs
    outline = layout.layer(189, 4)
    missing = set()
    for instance in top.each_inst():
        child = instance.cell
        if child.name in args.blackbox:
            child.clear()
            child.ghost_cell = False
            width, height = macro_size(args.lef, child.name)
            child.shapes(outline).insert(db.DBox(0, 0, width, height))
        elif child.is_ghost_cell() or child.bbox().empty():
            missing.add(child.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing))}")
    unused = set(args.blackbox) - {instance.cell.name for instance in top.each_inst()}
    if unused:
        sys.exit(f"black boxes not placed in {args.top}: {' '.join(sorted(unused))}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    box = top.dbbox()
    print(f"{args.out}: {args.top}, {top.child_instances()} instances, "
          f"{box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()

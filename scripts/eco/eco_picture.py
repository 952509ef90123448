#!/usr/bin/env python3
"""Picture of a placement with the cells that an ECO added marked."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="file with the names of the cells to mark")
    parser.add_argument("--skip", nargs="*", default=[], help="masters left out, such as fill")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    marked = {line.strip() for line in open(args.cells) if line.strip()}
    sizes = cell_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1))
    layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for kind, number in (("block", 1), ("cell", 2), ("eco", 3))}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    layout.layer(db.LayerInfo(4, 0, "die"))
    top.shapes(layout.find_layer(4, 0)).insert(db.Box(*[int(value) for value in die]))
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
        name, master, x, y = match.groups()
        if master not in sizes or master in args.skip:
            continue
        width, height = sizes[master]
        x0 = int(x) / units
        y0 = int(y) / units
        if name.replace("\\", "") in marked:
            # a cell of a few microns is drawn as a square of 6 um, or it would vanish at this scale
            top.shapes(layers["eco"]).insert(db.DBox(x0 - 3, y0 - 3, x0 + width + 3, y0 + height + 3))
            count += 1
        else:
            kind = "block" if width > 50 else "cell"
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x0 + width, y0 + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    colors = {1: 0x5a5a78, 2: 0xc8c8c8, 3: 0xff0000, 4: 0x000000}
    for layer in view.each_layer():
        properties = layer.dup()
        properties.fill_color = colors[properties.source_layer]
        properties.frame_color = colors[properties.source_layer]
        properties.dither_pattern = 1 if properties.source_layer == 4 else 0
        layer.assign(properties)
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width()) + 1
    view.save_image(args.out, args.width, height)
    print(f"{count} cells marked in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed DEF with the cells that an ECO added "
                                     "marked over it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeatable, technology first")
    parser.add_argument("--cells", required=True, help="table of the ECO's cells (scripts/eco_cells.py --tsv), "
                        "or a list of spare cells (scripts/spare_check.py --list)")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    added = set()
    with open(options.cells) as handle:
        spare_list = handle.readline().startswith("instance\t")
        handle.seek(0)
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if spare_list and words[0] != "instance" and len(words) >= 3:
                added.add(words[0])
            elif len(words) >= 3 and words[0] == "added":
                added.add(words[2])
    if not added:
        print(f"picture: no added cells in {options.cells}")
        return 1

    load = db.LoadLayoutOptions()
    load.lefdef_config.lef_files = options.lef
    load.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.top_cell()

    # the added cells' boxes from the DEF's components, on a layer of their own
    sizes = {}
    macro = None
    for path in options.lef:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000
    marks = layout.layer(db.LayerInfo(1000, 0, "eco"))
    found = 0
    with open(options.def_file, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name not in added:
                continue
            width, height = sizes.get(match.group(2), (0.5, 0.27))
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            # each mark is drawn at least 3 um wide so that it shows at the picture's scale
            pad = max(0.0, (3.0 - width) / 2)
            top.shapes(marks).insert(db.DBox(x - pad, y - pad, x + width + pad, y + height + pad))
            found += 1
    if found < len(added):
        print(f"picture: {len(added) - found} of {len(added)} added cells not found in {options.def_file}")
        return 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    for node in view.each_layer():
        if node.source_layer == 1000:
            node.fill_color = 0xff2020
            node.frame_color = 0xff2020
            node.dither_pattern = 0
        else:
            node.fill_color = 0x606060
            node.frame_color = 0x808080
            node.dither_pattern = 1
    view.zoom_fit()
    box = top.dbbox()
    height = int(options.width * box.height() / box.width())
    view.save_image(options.output, options.width, height)
    print(f"picture: {options.output}, {found} added cells marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

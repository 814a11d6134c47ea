#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# GDS layers of the kit: TopMetal2 and the text datatype of the pin labels
TOP_METAL2 = 134
LABEL_DATATYPE = 25
PIN_LAYERS = (8, 10, 30, 50, 67, 126)


def read_def(path, lefs, map_file):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def def_pin_count(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"PINS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"{path} has no PINS section")


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file} holds no cell {args.top}")

    # the abstracts from the LEFs give way to the cells' layouts
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith("VIA_")}
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(masters - found):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            found.add(name)
    missing = sorted(masters - found)
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells, among them {', '.join(missing[:5])}")

    faults = []
    on_top_metal2 = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == TOP_METAL2:
            on_top_metal2 += sum(1 for _ in top.begin_shapes_rec(index))
    if on_top_metal2:
        faults.append(f"{on_top_metal2} shapes on TopMetal2")

    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in PIN_LAYERS and info.datatype == LABEL_DATATYPE:
            labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
    pins = def_pin_count(args.def_file)
    if len(labels) < pins:
        faults.append(f"{len(labels)} pin labels for {pins} pins")
    if faults:
        raise SystemExit("; ".join(faults))

    layout.write(args.output)
    print(f"gds_merge: {len(found)} cells from {len(args.gds)} files, {len(labels)} pin labels, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())

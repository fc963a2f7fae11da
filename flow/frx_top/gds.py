#!/usr/bin/env python3
# Top GDS merge with the hardened lanes

import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import gds  # noqa: E402


def block_paths():
    lefs = [os.path.abspath(path) for path in os.environ.get("BLOCK_LEFS", "").split()]
    layouts = os.environ.get("BLOCK_GDS", "").split()
    if not lefs or len(lefs) != len(layouts):
        sys.exit("gds: BLOCK_LEFS and BLOCK_GDS must name one LEF and one GDS for each block")
    for path in lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing block file {path}")
    return lefs, layouts


def block_names(lefs):
    names = []
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.append(words[1])
    return names


# Swap each block's abstract for its own GDS
# The block's GDS is read into the same layout with existing cells kept, so
# the kit's cells and SRAMs that both levels place come once, from the top.
def merge_blocks(layout, top, names, layouts):
    for name, path in zip(names, layouts):
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"gds: no cell {name} in the DEF")
        abstract.name = name + "_abstract"
        before = layout.cells()
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, options)
        block = layout.cell(name)
        if block is None:
            sys.exit(f"gds: no cell {name} in {path}")
        swapped = 0
        for instance in top.each_inst():
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = block.cell_index()
                swapped += 1
        abstract.delete()
        print(f"{name}: {swapped} instances take {path}, {layout.cells() - before} cells added")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py FINAL.def OUT.gds")
    def_path, gds_path = sys.argv[1], sys.argv[2]
    design = os.environ["DESIGN"]
    start = time.time()

    lefs, cells, layer_map = gds.kit_paths()
    block_lefs, block_layouts = block_paths()
    print(f"Reading {def_path} with {len(lefs) + len(block_lefs)} LEF and {len(cells)} GDS files")
    layout = gds.read_def(def_path, lefs + block_lefs, cells, layer_map)
    top = gds.top_cell_of(layout, design)

    print("Merging block layouts")
    merge_blocks(layout, top, block_names(block_lefs), block_layouts)

    print("Checking cell layouts")
    masters, empty = gds.check_masters(layout, top)
    print(f"{len(masters)} masters placed, {len(empty)} without a layout")
    if empty:
        for name in empty:
            print(f"FAIL no layout for {name}")
        sys.exit(1)

    print("Covering pins with drawing")
    for name, (pins, missing) in gds.cover_pins(layout, top).items():
        print(f"{name}: {pins} pin shapes, {missing} covered anew")

    # Keep only the design's own tree
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(design)
    output_top.copy_tree(top)
    output.write(gds_path)
    print(f"Wrote {gds_path} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()

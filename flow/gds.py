#!/usr/bin/env python3
# GDS merge from the final DEF

import os
import sys
import time

import klayout.db as db

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0
METAL_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    memories = os.environ.get("MEMORY_MASTERS", "").split()
    lefs = [
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ]
    lefs += [os.path.join(refs, "sg13g2_sram", "lef", name + ".lef") for name in memories]
    cells = [os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    cells += [os.path.join(refs, "sg13g2_sram", "gds", name + ".gds") for name in memories]
    layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    for path in lefs + cells + [layer_map]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing kit file {path}")
    return lefs, cells, layer_map


def read_def(def_path, lefs, cells, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = cells
    config.produce_fills = True
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def top_cell_of(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: no cell {name} in the DEF")
    return cell


# Every cell placed in the top must have a layout from the kit's GDS
def check_masters(layout, top):
    activ = layout.find_layer(1, 0)
    metal1 = layout.find_layer(8, 0)
    empty = []
    masters = set()
    for instance in top.each_inst():
        masters.add(instance.cell.name)
    for name in sorted(masters):
        cell = layout.cell(name)
        if name.startswith("VIA") or "_VIA" in name:
            continue
        has_devices = False
        for layer in (activ, metal1):
            if layer is not None and not cell.bbox_per_layer(layer).empty():
                has_devices = True
        if not has_devices:
            empty.append(name)
    return sorted(masters), empty


# Put a drawing shape under every pin shape, as the kit's pin rules ask
def cover_pins(layout, top):
    added = {}
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        pins = db.Region(top.begin_shapes_rec(pin_layer))
        drawing = db.Region(top.begin_shapes_rec(drawing_layer))
        missing = pins - drawing
        if not missing.is_empty():
            top.shapes(drawing_layer).insert(missing)
        added[name] = (pins.count(), missing.count())
    return added


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py FINAL.def OUT.gds")
    def_path, gds_path = sys.argv[1], sys.argv[2]
    design = os.environ["DESIGN"]
    start = time.time()

    lefs, cells, layer_map = kit_paths()
    print(f"Reading {def_path} with {len(lefs)} LEF and {len(cells)} GDS files")
    layout = read_def(def_path, lefs, cells, layer_map)
    top = top_cell_of(layout, design)

    print("Checking cell layouts")
    masters, empty = check_masters(layout, top)
    print(f"{len(masters)} masters placed, {len(empty)} without a layout")
    if empty:
        for name in empty:
            print(f"FAIL no layout for {name}")
        sys.exit(1)

    print("Covering pins with drawing")
    for name, (pins, missing) in cover_pins(layout, top).items():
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

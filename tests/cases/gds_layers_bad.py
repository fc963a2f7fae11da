# Layer comparison bad case

import os
import sys

import klayout.db as db

# Drawing layers of the kit's layer table, by name
LAYERS = {"Cont": (6, 0), "Activ": (1, 0), "Metal2": (10, 0)}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gds_layers_bad.py BASE.gds TOP LAYER OUT.gds")
    base, top_name, layer, path = sys.argv[1:]
    if layer not in LAYERS:
        sys.exit(f"gds_layers_bad.py: layer {layer} is not one of {', '.join(LAYERS)}")

    # Copy the base and draw one square in its top cell, near the origin
    layout = db.Layout()
    layout.read(base)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_layers_bad.py: no cell {top_name} in {base}")
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(1.0, 1.0, 1.16, 1.16))

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    layout.write(path)
    print(f"Wrote {path}: {base} with one square added on {layer} ({LAYERS[layer][0]}/{LAYERS[layer][1]}) in {top_name}")


if __name__ == "__main__":
    main()

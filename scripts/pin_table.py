#!/usr/bin/env python3
# Pin table of a block from its final DEF

import argparse
import hashlib
import os
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"pin_table: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        match = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place is None:
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        turn = ORIENTATIONS[place.group(3)]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            corners = [turn(int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = [origin[0] + x for x, _ in corners]
            ys = [origin[1] + y for _, y in corners]
            shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        })
    return die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    gaps = {"west": x0 - left, "south": y0 - bottom, "east": right - x1, "north": top - y1}
    return min(gaps, key=gaps.get)


def base_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits_text(base, bits):
    if bits == [None]:
        return f"``{base}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{base}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"
    return ", ".join(f"``{base}[{bit}]``" for bit in bits)


def microns(value):
    return f"{value:,.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--design", default="frx_top")
    options = parser.parse_args()

    die, pins = read_pins(options.def_file)
    print(f"Read {len(pins)} pins of a {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um die from {options.def_file}")

    # Gather the pins by bus, edge and layer
    groups = {}
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        base, bit = base_name(pin["name"])
        for shape in pin["shapes"][:1]:
            key = (base, pin["direction"], edge_of(shape, die))
            entry = groups.setdefault(key, {"bits": [], "layers": set(), "along": []})
            entry["bits"].append(bit)
            entry["layers"].add(shape[0])
            horizontal = key[2] in ("north", "south")
            entry["along"] += [shape[1], shape[3]] if horizontal else [shape[2], shape[4]]

    rows = []
    sides = ["west", "north", "east", "south"]
    for (base, direction, edge), entry in sorted(groups.items(),
                                                 key=lambda item: (sides.index(item[0][2]), min(item[1]["along"]))):
        axis = "x" if edge in ("north", "south") else "y"
        rows.append([bits_text(base, entry["bits"]), direction, edge, ", ".join(sorted(entry["layers"])),
                     f"{axis} {microns(min(entry['along']))} to {microns(max(entry['along']))}"])
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        ys = [(shape[2] + shape[4]) / 2 for shape in pin["shapes"]]
        xs = [value for shape in pin["shapes"] for value in (shape[1], shape[3])]
        widths = sorted({round(shape[4] - shape[2], 3) for shape in pin["shapes"]})
        rows.append([f"``{pin['name']}``", pin["use"], f"{len(pin['shapes'])} straps across the block",
                     ", ".join(layers),
                     f"y {microns(min(ys))} to {microns(max(ys))}, x {microns(min(xs))} to {microns(max(xs))}, "
                     f"{'/'.join(microns(width) for width in widths)} wide"])

    with open(options.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    heads = ["ports", "direction", "edge", "layer", "span (um)"]
    # Name the DEF by its level's folder, so that the table carries no local path
    source = "/".join(os.path.normpath(os.path.abspath(options.def_file)).split(os.sep)[-2:])
    lines = [f".. Generated by scripts/pin_table.py from {source}",
             f".. (sha256 {digest}). Edits are lost when it is generated again.",
             "",
             f".. list-table:: Pins of ``{options.design}``, from the final DEF",
             "   :header-rows: 1",
             ""]
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {len(rows)} rows to {options.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Top abstract with moved pins, bad case

import csv
import sys

# Faults planted in an abstract written from the release table
# rx0_data[0] moves one track east, egress_ready turns into an output,
# reg_clk moves from Metal3 to Metal4 in place, test_mode is left out, a pin
# eco_in is added and the block grows by one track in x.
LEVEL = "frx_top"
SHIFT_UM = 0.48


def shifted(points):
    values = [float(value) for value in points.split()]
    values[0::2] = [value + SHIFT_UM for value in values[0::2]]
    return " ".join(f"{value:g}" for value in values)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins_bad.py TABLE BAD.lef")
    with open(sys.argv[1]) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))
                if row["level"] == LEVEL]
    if not rows:
        sys.exit(f"lef_pins_bad: {sys.argv[1]} holds no row of {LEVEL}")

    # Plant each fault in the rows
    planted = set()
    bad = []
    for row in rows:
        row = dict(row)
        if row["item"] == "outline" and row["name"] == "SIZE":
            width, _, height = row["points"].split()
            row["points"] = f"{float(width) + SHIFT_UM:g} BY {height}"
            planted.add("size")
        elif row["item"] == "pin" and row["name"] == "rx0_data[0]":
            row["points"] = shifted(row["points"])
            planted.add("move")
        elif row["item"] == "pin" and row["name"] == "egress_ready":
            row["direction"] = "OUTPUT"
            planted.add("direction")
        elif row["item"] == "pin" and row["name"] == "reg_clk" and row["layer"] == "Metal3":
            row["layer"] = "Metal4"
            planted.add("layer")
        elif row["item"] == "pin" and row["name"] == "test_mode":
            planted.add("missing")
            continue
        bad.append(row)
    bad.append({"item": "pin", "name": "eco_in", "direction": "INPUT", "use": "SIGNAL", "port": "0",
                "layer": "Metal3", "shape": "RECT", "points": "0 1600.1 0.72 1600.3"})
    missing = {"size", "move", "direction", "layer", "missing"} - planted
    if missing:
        sys.exit(f"lef_pins_bad: could not plant {', '.join(sorted(missing))}")

    # Write the abstract
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {LEVEL}"]
    for row in bad:
        if row["item"] == "outline":
            lines.append(f"  {row['name']} {row['points']} ;")
    pins = {}
    for row in bad:
        if row["item"] == "pin":
            pins.setdefault(row["name"], []).append(row)
    for name, pin_rows in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {pin_rows[0]['direction']} ;", f"    USE {pin_rows[0]['use']} ;"]
        for port in sorted({row["port"] for row in pin_rows if row["port"] != ""}):
            lines.append("    PORT")
            layer = None
            for row in pin_rows:
                if row["port"] != port:
                    continue
                if row["layer"] != layer:
                    layer = row["layer"]
                    lines.append(f"      LAYER {layer} ;")
                lines.append(f"        {row['shape']}  {row['points']} ;")
            lines.append("    END")
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for row in bad:
        if row["item"] == "obstruction":
            lines += [f"    LAYER {row['layer']} ;", f"     {row['shape']}  {row['points']} ;"]
    lines += ["  END", f"END {LEVEL}", "", "END LIBRARY"]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {sys.argv[2]}: rx0_data[0] moved {SHIFT_UM} um east, egress_ready an output, reg_clk on Metal4, "
          f"test_mode left out, eco_in added, the outline {SHIFT_UM} um wider")


if __name__ == "__main__":
    main()

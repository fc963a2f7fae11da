#!/usr/bin/env python3
# Pins and outline of an abstract against a released pin table

import argparse
import csv
import os
import re
import sys

# Macro statements that make up the outline
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
COLUMNS = ("level", "item", "name", "direction", "use", "port", "layer", "shape", "points")


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the check could not run)")
    sys.exit(1)


# Coordinates in um, kept to the nanometre
def length(text):
    return f"{round(float(text) * 1000) / 1000:.3f}".rstrip("0").rstrip(".")


def canonical(words):
    return " ".join(length(word) if re.fullmatch(r"-?\d+(\.\d*)?", word) else word for word in words)


def shape_key(shape):
    return shape[0], shape[1], [float(value) for value in shape[2].split()]


def port_key(port):
    return [shape_key(shape) for shape in port]


def shapes(lines):
    found = []
    layer = ""
    for line in lines:
        parts = line.replace(";", " ").split()
        if not parts:
            continue
        if parts[0] == "LAYER":
            layer = parts[1]
        elif parts[0] in ("RECT", "POLYGON"):
            points = parts[1:]
            if points and points[0] == "MASK":
                points = points[2:]
            found.append((layer, parts[0], canonical(points)))
    return sorted(found, key=shape_key)


def read_abstract(path, design):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        cannot_run(f"{path} is missing or empty")
    with open(path, errors="replace") as handle:
        text = handle.read()
    macro = re.search(rf"^\s*MACRO {re.escape(design)}\s*$(.*?)^\s*END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        cannot_run(f"{path} has no MACRO {design}")
    outline = {}
    pins = {}
    obstructions = []
    lines = [line.strip() for line in macro.group(1).splitlines()]
    index = 0
    while index < len(lines):
        parts = lines[index].replace(";", " ").split()
        head = parts[0] if parts else ""
        if head in OUTLINE:
            outline[head] = canonical(parts[1:])
        elif head == "PIN":
            name = parts[1]
            block = []
            index += 1
            while index < len(lines) and lines[index] != f"END {name}":
                block.append(lines[index])
                index += 1
            pins[name] = read_pin(block)
        elif head == "OBS":
            block = []
            index += 1
            while index < len(lines) and lines[index] != "END":
                block.append(lines[index])
                index += 1
            obstructions = shapes(block)
        index += 1
    return {"outline": outline, "pins": pins, "obstructions": obstructions}


def read_pin(block):
    record = {"direction": "", "use": "", "ports": []}
    port = None
    for line in block:
        parts = line.replace(";", " ").split()
        head = parts[0] if parts else ""
        if head == "DIRECTION":
            record["direction"] = parts[1]
        elif head == "USE":
            record["use"] = parts[1]
        elif head == "PORT":
            port = []
        elif head == "END" and port is not None:
            record["ports"].append(shapes(port))
            port = None
        elif port is not None:
            port.append(line)
    record["ports"] = sorted(record["ports"], key=port_key)
    return record


# Table rows of one level, ports numbered in sorted order
def table_rows(level, abstract):
    rows = []
    for key in OUTLINE:
        if key in abstract["outline"]:
            rows.append({"level": level, "item": "outline", "name": key, "points": abstract["outline"][key]})
    for name in sorted(abstract["pins"]):
        record = abstract["pins"][name]
        common = {"level": level, "item": "pin", "name": name, "direction": record["direction"], "use": record["use"]}
        if not record["ports"]:
            rows.append(dict(common))
        for number, port in enumerate(record["ports"]):
            for layer, shape, points in port or [("", "", "")]:
                rows.append(dict(common, port=str(number), layer=layer, shape=shape, points=points))
    for layer, shape, points in abstract["obstructions"]:
        rows.append({"level": level, "item": "obstruction", "layer": layer, "shape": shape, "points": points})
    return [{column: row.get(column, "") for column in COLUMNS} for row in rows]


def read_table(path, level):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        lines = handle.readlines()
    header = [line[1:].strip() for line in lines if line.startswith("#")]
    release = next((found.group(1) for line in header for found in [re.search(r"\brelease (\d[\w.]*)", line)] if found), "")
    rows = [row for row in csv.DictReader(line for line in lines if not line.startswith("#")) if row["level"] == level]
    if not rows:
        cannot_run(f"{path} holds no row of {level}")
    outline = {}
    pins = {}
    ports = {}
    obstructions = []
    for row in rows:
        if row["item"] == "outline":
            outline[row["name"]] = row["points"]
        elif row["item"] == "pin":
            pin = pins.setdefault(row["name"], {"direction": row["direction"], "use": row["use"], "ports": []})
            if row["port"] != "":
                port = ports.setdefault(row["name"], {}).setdefault(int(row["port"]), [])
                if row["shape"]:
                    port.append((row["layer"], row["shape"], row["points"]))
        elif row["item"] == "obstruction":
            obstructions.append((row["layer"], row["shape"], row["points"]))
    for name, numbered in ports.items():
        pins[name]["ports"] = sorted((sorted(port, key=shape_key) for port in numbered.values()), key=port_key)
    return header, release, {"outline": outline, "pins": pins, "obstructions": sorted(obstructions, key=shape_key)}


def layers(record):
    return sorted({shape[0] for port in record["ports"] for shape in port})


def describe(port_list):
    flat = [shape for port in port_list for shape in port]
    if not flat:
        return "no shapes"
    text = ", ".join(f"{layer} {kind} {points}" for layer, kind, points in flat[:3])
    return text + (f" and {len(flat) - 3} more" if len(flat) > 3 else "")


def compare(reference, abstract, label):
    failures = []
    rows = []

    # Compare the outline
    for key in OUTLINE:
        before = reference["outline"].get(key, "none")
        after = abstract["outline"].get(key, "none")
        rows.append((f"outline {key}", before, after, "PASS" if before == after else "FAIL"))
        if before != after:
            failures.append(f"FAIL outline {key}: {label} {before}, abstract {after}")

    # Compare the pin names
    names, reference_names = set(abstract["pins"]), set(reference["pins"])
    for name in sorted(reference_names - names):
        failures.append(f"FAIL pin {name}: missing from the abstract")
    for name in sorted(names - reference_names):
        failures.append(f"FAIL pin {name}: not in {label}")
    rows.append(("pin names", str(len(reference_names)), str(len(names)),
                 "PASS" if names == reference_names else "FAIL"))

    # Compare direction, use, layers and shapes pin by pin
    counts = {"direction": 0, "use": 0, "layers": 0, "shapes": 0}
    for name in sorted(names & reference_names):
        before, after = reference["pins"][name], abstract["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                counts[key] += 1
                failures.append(f"FAIL pin {name} {key}: {label} {before[key] or 'none'}, abstract {after[key] or 'none'}")
        if layers(before) != layers(after):
            counts["layers"] += 1
            failures.append(f"FAIL pin {name} layers: {label} {' '.join(layers(before)) or 'none'}, "
                            f"abstract {' '.join(layers(after)) or 'none'}")
        elif before["ports"] != after["ports"]:
            counts["shapes"] += 1
            failures.append(f"FAIL pin {name} shapes: {label} {describe(before['ports'])}, "
                            f"abstract {describe(after['ports'])}")
    common = len(names & reference_names)
    for key, count in counts.items():
        rows.append((f"pin {key}", f"{common} pins", f"{count} differ", "PASS" if count == 0 else "FAIL"))

    # Compare the obstructions
    same = reference["obstructions"] == abstract["obstructions"]
    rows.append(("obstructions", f"{len(reference['obstructions'])} shapes", f"{len(abstract['obstructions'])} shapes",
                 "PASS" if same else "FAIL"))
    if not same:
        failures.append(f"FAIL obstructions: {label} {describe([reference['obstructions']])}, "
                        f"abstract {describe([abstract['obstructions']])}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="macro and level of the table")
    parser.add_argument("--table", required=True, help="pin table of the released abstracts")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--source", default="", help="database the abstract came from")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    print(f"Reading {options.table}")
    header, release, reference = read_table(options.table, options.design)
    label = f"release {release}" if release else "the table"
    print(f"Reading {options.lef}")
    abstract = read_abstract(options.lef, options.design)
    if not reference["pins"] or "SIZE" not in reference["outline"]:
        cannot_run(f"{options.table} gives {options.design} no pins or no SIZE")
    print(f"Comparing {len(abstract['pins'])} pins with the {len(reference['pins'])} of {label}")
    rows, failures = compare(reference, abstract, label)

    # Write the report
    source = f", written from {options.source}" if options.source else ""
    lines = [f"Abstract of {options.design} against {label}",
             "",
             f"table:    {options.table}"] + [f"          {line}" for line in header] + [
             f"abstract: {options.lef}{source}",
             "",
             "The outline, every pin's name, direction, use, layers and shapes, and the obstructions must",
             f"equal those of {label}, with coordinates to the nanometre.",
             ""]
    heading = ("item", label, "abstract", "result")
    widths = [max(len(row[index]) for row in rows + [heading]) for index in range(4)]
    for row in [heading, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if failures:
        lines += [""] + failures[:80]
        if len(failures) > 80:
            lines.append(f"and {len(failures) - 80} more differences")
    count = len(failures)
    lines += ["", f"RESULT FAIL ({count} difference{'' if count == 1 else 's'})" if failures else "RESULT PASS"]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Wrote {options.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

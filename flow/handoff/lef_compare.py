#!/usr/bin/env python3
# Pins and outline of an abstract against a reference release

import argparse
import os
import re
import sys

# Outline statements of the macro, compared word for word
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")

# Pin statements that follow the cells behind the pin, listed but not judged
ANTENNA = re.compile(r"^ANTENNA\w+")


def read_macro(path, design):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL setup: {path} is missing or empty")
        print("RESULT FAIL (the check could not run)")
        sys.exit(1)
    with open(path, errors="replace") as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        print(f"FAIL setup: {path} has no MACRO {design}")
        print("RESULT FAIL (the check could not run)")
        sys.exit(1)
    return macro.group(1)


def words(line):
    return " ".join(line.replace(";", " ").split())


def number(text):
    return f"{float(text):.3f}"


# Shapes as sorted tuples of layer and rounded coordinates
def shapes(lines):
    found = []
    layer = None
    for line in lines:
        parts = line.replace(";", " ").split()
        if not parts:
            continue
        if parts[0] == "LAYER":
            layer = parts[1]
        elif parts[0] in ("RECT", "POLYGON"):
            points = [item for item in parts[1:] if item != "MASK" and not item.isalpha()]
            if parts[1] == "MASK":
                points = points[1:]
            found.append((layer, parts[0], tuple(number(item) for item in points)))
    return sorted(found)


def parse(path, design):
    body = read_macro(path, design)
    outline = {}
    pins = {}
    obstructions = []
    lines = body.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        head = line.split()[0] if line.split() else ""
        if head in OUTLINE:
            outline[head] = words(line)
        elif head == "PIN":
            name = line.split()[1]
            block = []
            index += 1
            while index < len(lines) and lines[index].strip() != f"END {name}":
                block.append(lines[index].strip())
                index += 1
            pins[name] = pin_record(block)
        elif head == "OBS":
            index += 1
            block = []
            while index < len(lines) and lines[index].strip() != "END":
                block.append(lines[index].strip())
                index += 1
            obstructions = shapes(block)
        index += 1
    return outline, pins, obstructions


def pin_record(block):
    record = {"DIRECTION": None, "USE": None, "SHAPE": None, "antenna": [], "ports": []}
    port = None
    for line in block:
        head = line.split()[0] if line.split() else ""
        if head in ("DIRECTION", "USE", "SHAPE"):
            record[head] = words(line).split(" ", 1)[1]
        elif ANTENNA.match(head):
            record["antenna"].append(words(line))
        elif head == "PORT":
            port = []
        elif head == "END" and port is not None:
            record["ports"].append(shapes(port))
            port = None
        elif port is not None:
            port.append(line)
    record["ports"] = sorted(record["ports"])
    record["antenna"] = sorted(record["antenna"])
    return record


def layers(record):
    return sorted({shape[0] for port in record["ports"] for shape in port})


def describe(port_list):
    flat = [shape for port in port_list for shape in port]
    if not flat:
        return "no shapes"
    text = ", ".join(f"{layer} {kind} {' '.join(points)}" for layer, kind, points in flat[:3])
    return text + (f" and {len(flat) - 3} more" if len(flat) > 3 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True, help="abstract of the reference release")
    parser.add_argument("--reference-source", default="", help="database the reference came from")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--source", default="", help="database the abstract came from")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    print(f"Reading {options.reference}")
    reference_outline, reference_pins, reference_obstructions = parse(options.reference, options.design)
    print(f"Reading {options.lef}")
    outline, pins, obstructions = parse(options.lef, options.design)
    print(f"Comparing {len(pins)} pins with the reference's {len(reference_pins)}")
    if not reference_pins or "SIZE" not in reference_outline:
        print(f"FAIL setup: {options.reference} has no pins or no SIZE")
        print("RESULT FAIL (the check could not run)")
        sys.exit(1)

    failures = []
    rows = []

    # Outline
    for key in OUTLINE:
        before = reference_outline.get(key, "none")
        after = outline.get(key, "none")
        verdict = "PASS" if before == after else "FAIL"
        rows.append((f"outline {key}", before, after, verdict))
        if verdict == "FAIL":
            failures.append(f"FAIL outline {key}: reference '{before}', abstract '{after}'")

    # Pin names
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    for name in missing:
        failures.append(f"FAIL pin {name}: missing from the abstract")
    for name in extra:
        failures.append(f"FAIL pin {name}: not in the reference")
    rows.append(("pin names", str(len(reference_pins)), str(len(pins)),
                 "PASS" if not missing and not extra else "FAIL"))

    # Direction, use, layers and shapes of each pin
    counts = {"direction and use": 0, "layers": 0, "shapes": 0}
    antenna = []
    for name in sorted(set(reference_pins) & set(pins)):
        before, after = reference_pins[name], pins[name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if before[key] != after[key]:
                counts["direction and use"] += 1
                failures.append(f"FAIL pin {name} {key}: reference {before[key]}, abstract {after[key]}")
        if layers(before) != layers(after):
            counts["layers"] += 1
            failures.append(f"FAIL pin {name} layers: reference {' '.join(layers(before))}, "
                            f"abstract {' '.join(layers(after))}")
        elif before["ports"] != after["ports"]:
            counts["shapes"] += 1
            failures.append(f"FAIL pin {name} shapes: reference {describe(before['ports'])}, "
                            f"abstract {describe(after['ports'])}")
        if before["antenna"] != after["antenna"]:
            antenna.append(name)
    common = len(set(reference_pins) & set(pins))
    for key, count in counts.items():
        rows.append((f"pin {key}", f"{common} pins", f"{count} differ", "PASS" if count == 0 else "FAIL"))

    # Obstructions
    same = reference_obstructions == obstructions
    rows.append(("obstructions", f"{len(reference_obstructions)} shapes", f"{len(obstructions)} shapes",
                 "PASS" if same else "FAIL"))
    if not same:
        failures.append(f"FAIL obstructions: reference {describe([reference_obstructions])}, "
                        f"abstract {describe([obstructions])}")

    # Write the report
    reference_name = options.reference_source or options.reference
    source_name = options.source or options.lef
    lines = [f"Abstract of {options.design} against the reference release",
             "",
             f"reference: {options.reference}, written from {reference_name}",
             f"abstract:  {options.lef}, written from {source_name}",
             "",
             "The outline, every pin's name, direction, use, layers and shapes, and the obstructions must",
             "equal the reference's, with coordinates to the nanometre. Antenna figures follow the cells",
             "behind each pin and are listed, not judged.",
             ""]
    widths = [max(len(row[index]) for row in rows + [("item", "reference", "abstract", "result")])
              for index in range(4)]
    for row in [("item", "reference", "abstract", "result"), tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", f"Pins whose antenna figures differ: {len(antenna)}"]
    if antenna:
        lines.append("  " + ", ".join(antenna[:20]) + (f" and {len(antenna) - 20} more" if len(antenna) > 20 else ""))
    if failures:
        lines += [""] + failures[:60]
        if len(failures) > 60:
            lines.append(f"and {len(failures) - 60} more differences")
    lines += ["", f"RESULT FAIL ({len(failures)} differences)" if failures else "RESULT PASS"]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Wrote {options.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

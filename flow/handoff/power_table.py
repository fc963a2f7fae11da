#!/usr/bin/env python3
# Power by group and register bank

import argparse
import hashlib
import json
import math
import os
import re
import shlex
import sys

PARTITION = "frx_lane"
LEVELS = (PARTITION, "frx_top")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock", "sequential", "combinational", "macro")
COMPONENTS = ("internal", "switching", "leakage")
FIGURES = ("power_mw",) + tuple(f"{name}_power_mw" for name in GROUPS + COMPONENTS)

# A group may differ from sign-off's figure by 1 nW. Both sum the same
# instance figures, so a correct split agrees to rounding (below 1e-9 mW),
# and the least clock buffer or flop of release 3.0 draws 8.6 nW, so one such
# cell in the wrong group fails.
TOLERANCE_MW = 1e-6

# The top's note gives each lane's figure to 0.01 mW.
NOTE_TOLERANCE_MW = 0.005

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
MACRO = re.compile(r"RM_IHPSG13_")
CLOCK_NAME = re.compile(r"(clkbuf_|clock_)|.*_clock$")
LANE_NOTE = re.compile(rf"each {PARTITION} counts with the ([\d.]+) mW")


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the figures could not be read)")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def classify(instance, cell):
    leaf = instance.rsplit(".", 1)[-1]
    if cell == PARTITION:
        return "lanes"
    if MACRO.match(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell):
        return "gate"
    if CLOCK_NAME.match(leaf):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def bank_name(instance):
    name = instance.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    spare = re.match(r"(.*_spare)_c\d+_([a-z0-9]+)_\d+$", name)
    if spare:
        return f"{spare.group(1)}_c*_{spare.group(2)}"
    return name


def read_report(folder):
    path = os.path.join(folder, "report.json")
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        cannot_run(f"{path} is not JSON ({error})")

    level = report.get("top")
    if level not in LEVELS:
        cannot_run(f"{path} signs off '{level}', not one of {', '.join(LEVELS)}")
    power = report.get("checks", {}).get("power")
    if not power:
        cannot_run(f"{path} holds no power check")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        cannot_run(f"{path} gives no {', '.join(missing)}")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), None)
    if not total or not re.match(r"[\d.]+\s*\w*W\s", total):
        cannot_run(f"{path} gives no total in its power check")
    return {
        "folder": folder,
        "path": path,
        "level": level,
        "sha256": digest(path),
        "report": report,
        "power": power,
        "figures": figures,
        "condition": re.sub(r"^[\d.]+\s*\w*W\s*", "", total),
        "total": total,
    }


def read_instances(entry):
    path = os.path.join(entry["folder"], "power", "instances.tsv")
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    groups = {name: [0, []] for name in GROUPS + ("gate", "lanes", "physical")}
    components = {name: [] for name in COMPONENTS}
    banks = {}
    gates = {}
    seen = set()

    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            cannot_run(f"{path} has the columns {' '.join(header)}, not {' '.join(COLUMNS)}")
        number = 1
        for line in handle:
            number += 1
            if not line.endswith("\n"):
                cannot_run(f"{path} line {number} is cut short (no end of line)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                cannot_run(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
            instance, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                cannot_run(f"{path} line {number} holds a figure that is not a number")
            if not instance or not cell or instance in seen:
                cannot_run(f"{path} line {number} names no instance, no cell or an instance twice")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                cannot_run(f"{path} line {number} gives a total that is not the sum of its parts")
            seen.add(instance)

            # Sum the instance into its group, and a flop or gate into its bank
            group = classify(instance, cell)
            milliwatts = total * 1e3
            groups[group][0] += 1
            groups[group][1].append(milliwatts)
            for name, value in zip(COMPONENTS, (internal, switching, leakage)):
                components[name].append(value * 1e3)
            if group in ("sequential", "gate"):
                bank = (banks if group == "sequential" else gates).setdefault(bank_name(instance), [0, []])
                bank[0] += 1
                bank[1].append(milliwatts)
    if not seen:
        cannot_run(f"{path} lists no instance")

    entry["instances"] = len(seen)
    entry["groups"] = {name: (count, math.fsum(values)) for name, (count, values) in groups.items()}
    entry["components"] = {name: math.fsum(values) for name, values in components.items()}
    entry["banks"] = {name: (count, math.fsum(values)) for name, (count, values) in banks.items()}
    entry["gates"] = {name: (count, math.fsum(values)) for name, (count, values) in gates.items()}


# Groups as sign-off reports them
# Clock gates are in the clock tree and fillers' leakage is combinational, as
# in sign-off. The top's macro figure holds its lanes.
def reported_groups(entry, lane_mw):
    groups = entry["groups"]
    return {
        "clock": groups["clock"][1] + groups["gate"][1],
        "sequential": groups["sequential"][1],
        "combinational": groups["combinational"][1] + groups["physical"][1],
        "macro": groups["macro"][1] + groups["lanes"][0] * lane_mw,
    }


def check_level(entry, lane, failures):
    level = entry["level"]
    figures = entry["figures"]
    groups = entry["groups"]
    print(f"{level}: {entry['total']}, sign-off {entry['report'].get('version', '?')}, "
          f"verdict {entry['report'].get('verdict', '?')}, power check {entry['power'].get('status', '?')}")
    print(f"{level}: {entry['instances']} instances, {groups['sequential'][0]} flops and latches in "
          f"{len(entry['banks'])} banks, {groups['gate'][0]} clock gates in {len(entry['gates'])} banks, "
          f"{groups['clock'][0]} clock buffers, {groups['macro'][0]} SRAMs, {groups['lanes'][0]} lanes")
    print(f"{level}: {groups['physical'][0]} filler, decap and antenna cells draw {groups['physical'][1]:.6f} mW")
    if entry["power"].get("status") != "pass":
        failures.append(f"{level}: the power check did not pass, so its figures can't be quoted")

    # Count each lane at the lane's own figure
    own = math.fsum(count_mw[1] for name, count_mw in groups.items() if name != "lanes")
    count = groups["lanes"][0]
    lane_mw = 0.0
    if count:
        note = next((LANE_NOTE.search(text) for text in entry["power"].get("notes", []) if LANE_NOTE.search(text)), None)
        if not note:
            cannot_run(f"{entry['path']} holds {count} lanes but no note of the figure they count with")
        if lane:
            lane_mw = lane["figures"]["power_mw"]
            named = next((value for name, value in entry["report"].get("inputs", {}).items()
                          if name.endswith(f"{PARTITION}/report.json")), None)
            if named and named != lane["sha256"]:
                failures.append(f"{level}: {entry['path']} read a lane report of sha256 {named[:12]}, "
                                f"but {lane['path']} is {lane['sha256'][:12]}, so the two are not of one run")
            elif not named:
                print(f"{level}: {entry['path']} names no lane report, so {lane['path']} is matched by its figure alone")
        else:
            lane_mw = (figures["power_mw"] - own) / count
            print(f"{level}: no lane folder is given, so each lane counts at power_mw less the top's own cells")
        difference = lane_mw - float(note.group(1))
        verdict = "PASS" if abs(difference) <= NOTE_TOLERANCE_MW else "FAIL"
        print(f"{verdict} {level} lanes: {count} at {lane_mw:.6f} mW each, the report's note "
              f"{note.group(1)} mW, difference {difference:+.6f} mW (limit {NOTE_TOLERANCE_MW} mW)")
        if verdict == "FAIL":
            failures.append(f"{level}: each lane counts at {lane_mw:.6f} mW, but the report's note gives "
                            f"{note.group(1)} mW")

    # Compare each group, each component and the total with sign-off's figures
    pairs = [(name, value, figures[f"{name}_power_mw"]) for name, value in reported_groups(entry, lane_mw).items()]
    pairs += [(name, entry["components"][name], figures[f"{name}_power_mw"]) for name in COMPONENTS]
    pairs.append(("total", own + count * lane_mw, figures["power_mw"]))
    for name, value, reported in pairs:
        difference = value - reported
        verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
        print(f"{verdict} {level} {name}: {value:.6f} mW summed, {reported:.6f} mW in sign-off, "
              f"difference {difference:+.3g} mW (limit {TOLERANCE_MW:g} mW)")
        if verdict == "FAIL":
            failures.append(f"{level} {name}: {value:.6f} mW summed from the instances, "
                            f"{reported:.6f} mW in {entry['path']}")


# Reference tables
TITLE = "# Power by group and register bank of release "
REFERENCE_COLUMNS = ["level", "kind", "name", "count", "mw"]
REFERENCE_KINDS = ("report", "condition", "figure", "group", "bank", "gate")


def reference_rows(entry):
    level = entry["level"]
    yield level, "report", entry["sha256"], "", ""
    yield level, "condition", entry["condition"], "", ""
    for name in FIGURES:
        yield level, "figure", name, "", repr(float(entry["figures"][name]))
    for name, (count, milliwatts) in entry["groups"].items():
        yield level, "group", name, str(count), repr(milliwatts)
    for kind in ("bank", "gate"):
        for name, (count, milliwatts) in sorted(entry[f"{kind}s"].items()):
            yield level, kind, name, str(count), repr(milliwatts)


def write_reference(path, entries, release, source):
    command = shlex.join(["python3", os.path.relpath(__file__)] + sys.argv[1:])
    with open(path, "w") as handle:
        handle.write(f"{TITLE}{release}, {source}\n")
        handle.write(f"# Written by: {command}\n")
        handle.write("\t".join(REFERENCE_COLUMNS) + "\n")
        for entry in entries:
            for row in reference_rows(entry):
                handle.write("\t".join(row) + "\n")
    print(f"Wrote {path}")


def read_reference(path):
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    levels = {}
    title = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        cannot_run(f"{path} is cut short (no end of line)")
    for number, line in enumerate(lines[:-1], start=1):
        if line.startswith(TITLE):
            title = re.match(r"(\S+), (.+)$", line[len(TITLE):])
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == REFERENCE_COLUMNS:
            continue
        if len(fields) != len(REFERENCE_COLUMNS) or fields[0] not in LEVELS or fields[1] not in REFERENCE_KINDS:
            cannot_run(f"{path} line {number} can't be read")
        level, kind, name, count, milliwatts = fields
        entry = levels.setdefault(level, {"figures": {}, "groups": {}, "banks": {}, "gates": {}})
        try:
            if kind in ("report", "condition"):
                entry["sha256" if kind == "report" else kind] = name
            elif kind == "figure":
                entry["figures"][name] = float(milliwatts)
            else:
                entry[f"{kind}s"][name] = (int(count), float(milliwatts))
        except ValueError:
            cannot_run(f"{path} line {number} holds a figure that is not a number")
    if not title:
        cannot_run(f"{path} has no title line naming its release and run")
    for level, entry in levels.items():
        missing = [name for name in FIGURES if name not in entry["figures"]]
        missing += [name for name in GROUPS + ("gate", "lanes", "physical") if name not in entry["groups"]]
        if missing or "condition" not in entry or "sha256" not in entry:
            cannot_run(f"{path} gives {level} no {', '.join(missing) or 'condition or report digest'}")
    print(f"{path}: release {title.group(1)}, {title.group(2)}, levels {', '.join(sorted(levels))}")
    return title.group(1), title.group(2), levels


# Tables, in reStructuredText's simple form
def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# Rounded first, so that no change reads -0.000
def change(old, new):
    if old is None or new is None:
        return "-", "-"
    share = f"{round(100.0 * (new - old) / old, 1) + 0.0:+.1f}%" if old else "-"
    return f"{round(new - old, 3) + 0.0:+.3f}", share


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# Groups of a level as the tables give them
def table_groups(entry):
    groups = entry["groups"]
    lanes = groups["lanes"][0]
    rows = {
        "clock tree": groups["clock"][1],
        "clock gates": groups["gate"][1],
        "sequential": groups["sequential"][1],
        "combinational": groups["combinational"][1] + groups["physical"][1],
        "SRAM macros": groups["macro"][1],
    }
    if lanes:
        own = math.fsum(value for name, (count, value) in groups.items() if name != "lanes")
        rows[f"{lanes} lanes"] = entry["figures"]["power_mw"] - own
    rows["total"] = entry["figures"]["power_mw"]
    return rows


def group_table(level, before, now, labels):
    old, new = table_groups(before), table_groups(now)
    rows = []
    for name in list(dict.fromkeys(list(old) + list(new))):
        rows.append([name, figure(old.get(name)), figure(new.get(name)), *change(old.get(name), new.get(name))])
    return table(f"{level} by group (mW)", ["group", labels[0], labels[1], "change", "%"], rows)


def block_table(reference, current, labels):
    rows = []
    lane_groups = [table_groups(levels[PARTITION]) for levels in (reference, current)]
    top_groups = [table_groups(levels["frx_top"]) for levels in (reference, current)]
    counts = [levels["frx_top"]["groups"]["lanes"][0] for levels in (reference, current)]
    for name in ("clock tree", "clock gates", "sequential", "combinational", "SRAM macros", "total"):
        old, new = (top.get(name, 0.0) + count * lane.get(name, 0.0) if name != "total" else top["total"]
                    for top, lane, count in zip(top_groups, lane_groups, counts))
        rows.append([name, figure(old), figure(new), *change(old, new)])
    return table("frx_top with its lanes by group (mW)", ["group", labels[0], labels[1], "change", "%"], rows)


def bank_table(level, kind, before, now, labels, limit):
    key = f"{kind}s"
    names = set(before[key]) | set(now[key])
    ranked = sorted(names, key=lambda name: -max(before[key].get(name, (0, 0.0))[1], now[key].get(name, (0, 0.0))[1]))
    shown = ranked if limit is None else ranked[:limit]
    unit = "flops" if kind == "bank" else "gates"
    rows = []
    for name in shown:
        old, new = before[key].get(name), now[key].get(name)
        rows.append([name,
                     str(old[0]) if old else "-", str(new[0]) if new else "-",
                     figure(old and old[1]), figure(new and new[1]),
                     change(old and old[1], new and new[1])[0],
                     figure(old and 1e3 * old[1] / old[0], 2), figure(new and 1e3 * new[1] / new[0], 2)])
    rest = ranked[len(shown):]
    if rest:
        old = math.fsum(before[key].get(name, (0, 0.0))[1] for name in rest)
        new = math.fsum(now[key].get(name, (0, 0.0))[1] for name in rest)
        rows.append([f"{len(rest)} other banks",
                     str(sum(before[key].get(name, (0, 0.0))[0] for name in rest)),
                     str(sum(now[key].get(name, (0, 0.0))[0] for name in rest)),
                     figure(old), figure(new), change(old, new)[0], "", ""])
    what = "register banks" if kind == "bank" else "clock gate banks"
    title = f"{level} {what}" + (f", the {len(shown)} largest" if rest else "")
    return table(title, ["bank", f"{unit} {labels[0]}", f"{unit} {labels[1]}", f"mW {labels[0]}",
                         f"mW {labels[1]}", "change", f"uW each {labels[0]}", f"uW each {labels[1]}"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off folders, one a level")
    parser.add_argument("--reference", help="reference tables to compare with")
    parser.add_argument("--write-reference", help="write the folders' tables here as a reference")
    parser.add_argument("--release", help="the release that the reference is written from, such as 3.0")
    parser.add_argument("--source", help="the run of that release, such as its sign-off of record")
    parser.add_argument("--banks", type=int, default=20, help="register banks shown a level")
    parser.add_argument("--report", help="file for the tables")
    options = parser.parse_args()
    if bool(options.reference) == bool(options.write_reference):
        cannot_run("give either --reference or --write-reference")
    if options.write_reference and not (options.release and options.source):
        cannot_run("--write-reference needs --release and --source")

    entries = {}
    for folder in options.folders:
        entry = read_report(folder)
        if entry["level"] in entries:
            cannot_run(f"{folder} and {entries[entry['level']]['folder']} both sign off {entry['level']}")
        read_instances(entry)
        entries[entry["level"]] = entry
    if options.write_reference and len(entries) != len(LEVELS):
        cannot_run(f"a reference needs a folder of each of {', '.join(LEVELS)}")

    failures = []
    for level in LEVELS:
        if level in entries:
            check_level(entries[level], entries.get(PARTITION) if level != PARTITION else None, failures)

    if options.write_reference:
        if failures:
            cannot_run("the folders' figures disagree with their reports, so no reference is written")
        write_reference(options.write_reference, [entries[level] for level in LEVELS], options.release, options.source)
        print("RESULT PASS")
        return

    # Compare with the reference, on the same workload and corner
    release, source, reference = read_reference(options.reference)
    labels = (release, "now")
    now = ", ".join(entry["folder"] for entry in entries.values())
    print(f"Comparing release {release} ({source}) with {now}")
    lines = [f"Power of release {release} ({source}) and now ({now})", ""]
    for level in LEVELS:
        if level not in entries:
            continue
        if level not in reference:
            cannot_run(f"{options.reference} holds no {level}")
        if reference[level]["condition"] != entries[level]["condition"]:
            failures.append(f"{level}: the reference gives its power '{reference[level]['condition']}' and "
                            f"{entries[level]['path']} '{entries[level]['condition']}', so the two can't be compared")
        lines += group_table(level, reference[level], entries[level], labels)
    if len(entries) == len(LEVELS):
        lines += block_table(reference, entries, labels)
    else:
        print(f"Only {', '.join(entries)} is given, so the block with its lanes is left out")
    for level in LEVELS:
        if level in entries:
            lines += bank_table(level, "bank", reference[level], entries[level], labels, options.banks)
            if reference[level]["gates"] or entries[level]["gates"]:
                lines += bank_table(level, "gate", reference[level], entries[level], labels, None)
    print("\n".join(lines))
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines))
        print(f"Wrote {options.report}")

    for failure in failures:
        print(f"FAIL {failure}")
    count = len(failures)
    print(f"RESULT FAIL ({count} failure{'' if count == 1 else 's'})" if failures else "RESULT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

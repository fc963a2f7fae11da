#!/usr/bin/env python3
# Power on another workload beside the goals

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

PARTITION = "frx_lane"
LANE_NOTE = re.compile(rf"each {PARTITION} counts with the ([\d.]+) mW")

# The top's note gives each lane's figure to 0.01 mW.
NOTE_TOLERANCE_MW = 0.005


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the figures could not be read)")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_json(path):
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing, so the power check left no result")
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        cannot_run(f"{path} is not JSON ({error})")


def read_goal(level, path):
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            cannot_run(f"{path} can't be read ({error})")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        cannot_run(f"{path} gives {level} {len(goals)} power_mw goals with a maximum, not one")
    return float(goals[0]["max"])


def count_lanes(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or "cell" not in rows.fieldnames:
            cannot_run(f"{path} has no cell column")
        return sum(1 for row in rows if row["cell"] == PARTITION)


# One level's power check on the workload
def read_level(level, folder, workload, failures):
    path = os.path.join(folder, "report.json")
    report = read_json(path)
    if report.get("top") != level:
        cannot_run(f"{path} signs off '{report.get('top')}', not {level}")
    power = report.get("checks", {}).get("power")
    if not power:
        cannot_run(f"{path} holds no power check (not run: {', '.join(report.get('not_run', [])) or 'none listed'})")

    # Show every item that did not pass, in the check's own words
    status = power.get("status")
    for item in power.get("items", []):
        if item.get("status") != "pass":
            print(f"FAIL {level} power:{item.get('name')}: {item.get('text')}")
    for note in power.get("notes", []):
        print(f"{level} power note: {note}")
    if status != "pass":
        failures.append(f"{level}: the power check gave '{status}' on {workload}, see {path}")
        return None

    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    if f" on the run {workload}," not in total:
        failures.append(f"{level}: the power check reports '{total}', not a figure on the run {workload}")
        return None
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        cannot_run(f"{path} gives no power_mw")
    macro = report.get("figures", {}).get("macro_power_mw")
    if not isinstance(macro, (int, float)):
        cannot_run(f"{path} gives no macro_power_mw")
    annotated = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "annotated"), "?")
    print(f"PASS {level}: {total}, activity on {annotated}, {power.get('seconds', '?')} s in the check")
    return {
        "path": path,
        "report": report,
        "power": power,
        "power_mw": float(figure),
        "macro_mw": float(macro),
        "condition": re.sub(r"^[\d.]+\s*\w*W on the run \S+, ", "", total),
        "version": report.get("version", "?"),
    }


# A top counts each lane at the lane's own run, which must be the one given
def check_lanes(level, entry, lane, failures):
    note = next((LANE_NOTE.search(text) for text in entry["power"].get("notes", []) if LANE_NOTE.search(text)), None)
    if not note:
        return 0
    count = count_lanes(os.path.dirname(entry["path"]))
    if not lane:
        failures.append(f"{level}: {entry['path']} counts {count} lanes, but no {PARTITION} run is given")
        return count
    difference = lane["power_mw"] - float(note.group(1))
    verdict = "PASS" if abs(difference) <= NOTE_TOLERANCE_MW else "FAIL"
    print(f"{verdict} {level} lanes: {count} at the note's {note.group(1)} mW, "
          f"{PARTITION}'s run gives {lane['power_mw']:.3f} mW (limit {NOTE_TOLERANCE_MW} mW)")
    if verdict == "FAIL":
        failures.append(f"{level}: each lane counts at {note.group(1)} mW, but {lane['path']} gives "
                        f"{lane['power_mw']:.3f} mW, so the top did not read that lane run")
    named = next((value for name, value in entry["report"].get("inputs", {}).items()
                  if name.endswith(f"{PARTITION}/report.json")), None)
    if named and named != digest(lane["path"]):
        failures.append(f"{level}: {entry['path']} read a lane report of sha256 {named[:12]}, "
                        f"not {lane['path']}")
    return count


def sign_off_figure(folder, level):
    path = os.path.join(folder, level, "report.json")
    report = read_json(path)
    power = report.get("checks", {}).get("power", {})
    figure = report.get("figures", {}).get("power_mw")
    if power.get("status") != "pass" or not isinstance(figure, (int, float)):
        cannot_run(f"{path} holds no passing power check")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r" on the run (\S+),", total)
    return float(figure), run.group(1) if run else "?"


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="the bench run, as sign-off names it, such as test=reorder")
    parser.add_argument("--level", action="append", default=[], help="LEVEL=FOLDER, the power check's --out of a level")
    parser.add_argument("--goal", action="append", default=[], help="LEVEL=LIMITS, the locked limits with its power goal")
    parser.add_argument("--before", help="sign-off folder with one folder a level, for the figures on the usual workload")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--title", help="what the workload stands for, such as 'Power for reordering traffic'")
    options = parser.parse_args()

    folders = dict(item.split("=", 1) for item in options.level if "=" in item)
    goal_files = dict(item.split("=", 1) for item in options.goal if "=" in item)
    if not folders or len(folders) != len(options.level):
        cannot_run("give each level as LEVEL=FOLDER")
    missing = sorted(set(folders) - set(goal_files))
    if missing:
        cannot_run(f"no limits file is given for {', '.join(missing)}")

    # Read the lane first, since the top counts with it
    failures = []
    order = sorted(folders, key=lambda level: level != PARTITION)
    entries = {level: read_level(level, folders[level], options.workload, failures) for level in order}
    goals = {level: read_goal(level, goal_files[level]) for level in order}
    lanes = {level: check_lanes(level, entry, entries.get(PARTITION), failures)
             for level, entry in entries.items() if entry}
    before = {level: sign_off_figure(options.before, level) for level in order} if options.before else {}
    if not options.before:
        print("No sign-off folder is given, so the figures on the usual workload are left out")

    # Figures beside the goals, only where every level was read and matched
    if all(entries.values()) and not failures:
        conditions = sorted({entry["condition"] for entry in entries.values()})
        title = f"{options.title or 'Power'} (estimate) on the run {options.workload}, {'; '.join(conditions)}"
        header = ["level", "goal"] + ([f"sign-off ({', '.join(sorted({run for _, run in before.values()}))})"]
                                      if before else []) + [options.workload, "against the goal"]
        rows = []
        for level in order:
            entry = entries[level]
            margin = goals[level] - entry["power_mw"]
            state = f"within, {margin:.3f} mW under" if margin >= 0 else f"over by {-margin:.3f} mW"
            rows.append([level, f"at most {goals[level]:g} mW"] + ([f"{before[level][0]:.3f} mW"] if before else [])
                        + [f"{entry['power_mw']:.3f} mW", state])
            count = lanes.get(level, 0)
            lane = entries.get(PARTITION)
            if count and lane:
                own = entry["power_mw"] - count * lane["power_mw"]
                memories = entry["macro_mw"] - count * lane["power_mw"]
                rows.append([f"{level} own cells and SRAMs", ""] + ([""] if before else []) + [f"{own:.3f} mW", ""])
                rows.append([f"{level} SRAMs", ""] + ([""] if before else []) + [f"{memories:.3f} mW", ""])
        lines = table(title, header, rows)
        lines.append(f"Estimate: activity from the bench's {options.workload} run without cell delays; "
                     f"the goals are set on the bench's workload run. Sign-off {', '.join(sorted({e['version'] for e in entries.values()}))}, "
                     + ", ".join(f"{level} from {entries[level]['path']}" for level in order))
        print("\n".join(lines))
        if options.report:
            os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"Wrote {options.report}")

    for failure in failures:
        print(f"FAIL {failure}")
    count = len(failures)
    print(f"RESULT FAIL ({count} failure{'' if count == 1 else 's'})" if failures else "RESULT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

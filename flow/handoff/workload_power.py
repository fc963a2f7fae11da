#!/usr/bin/env python3
# Power on another workload beside the goals

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

PARTITION = "frx_lane"
LANE_NOTE = re.compile(rf"each {PARTITION} counts with the ([\d.]+) mW")

# The top's note gives each lane's figure to 0.01 mW, and the instance
# table sums to the check's total to rounding.
NOTE_TOLERANCE_MW = 0.005
TABLE_TOLERANCE_MW = 1e-6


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


# Sums of a level's instance table: its own cells, its SRAMs and its lanes
def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    print(f"Reading {path}")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    sums = {"own": [], "memories": [], "lanes": []}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or "cell" not in rows.fieldnames or "total_w" not in rows.fieldnames:
            cannot_run(f"{path} has no cell or total_w column")
        for number, row in enumerate(rows, start=2):
            try:
                milliwatts = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                cannot_run(f"{path} line {number} holds a total that is not a number")
            if row["cell"] == PARTITION:
                sums["lanes"].append(milliwatts)
                continue
            sums["own"].append(milliwatts)
            if row["cell"].startswith("RM_IHPSG13_"):
                sums["memories"].append(milliwatts)
    return {"count": len(sums["lanes"]), **{name: math.fsum(values) for name, values in sums.items()}}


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
    annotated = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "annotated"), "?")
    print(f"PASS {level}: {total}, activity on {annotated}, {power.get('seconds', '?')} s in the check")
    return {
        "path": path,
        "folder": folder,
        "report": report,
        "power": power,
        "power_mw": float(figure),
        "condition": re.sub(r"^[\d.]+\s*\w*W on the run \S+, ", "", total),
        "version": report.get("version", "?"),
    }


# The block with its lanes
# A top that quotes a lane figure must quote the lane run's, and sign-off's
# total is then the block's. A top whose total is its instance table's counts
# each lane at the lane's Liberty figure, so the lane run's figure is put in
# its place.
def block_figure(level, entry, lane, failures):
    sums = read_instances(entry["folder"])
    entry.update(own_mw=sums["own"], memories_mw=sums["memories"], lanes=sums["count"])
    if not sums["count"]:
        entry["block_mw"] = entry["power_mw"]
        return
    if not lane:
        failures.append(f"{level}: {entry['path']} holds {sums['count']} lanes, but no {PARTITION} run is given")
        return
    note = next((LANE_NOTE.search(text) for text in entry["power"].get("notes", []) if LANE_NOTE.search(text)), None)
    if note:
        difference = lane["power_mw"] - float(note.group(1))
        verdict = "PASS" if abs(difference) <= NOTE_TOLERANCE_MW else "FAIL"
        print(f"{verdict} {level} lanes: {sums['count']} at the note's {note.group(1)} mW, "
              f"{PARTITION}'s run gives {lane['power_mw']:.3f} mW (limit {NOTE_TOLERANCE_MW} mW)")
        if verdict == "FAIL":
            failures.append(f"{level}: each lane counts at {note.group(1)} mW, but {lane['path']} gives "
                            f"{lane['power_mw']:.3f} mW, so the top did not read that lane run")
        named = next((value for name, value in entry["report"].get("inputs", {}).items()
                      if name.endswith(f"{PARTITION}/report.json")), None)
        if named and named != digest(lane["path"]):
            failures.append(f"{level}: {entry['path']} read a lane report of sha256 {named[:12]}, not {lane['path']}")
        entry["block_mw"] = entry["power_mw"]
        entry["basis"] = f"sign-off's total, each lane at {note.group(1)} mW of its own run"
        return
    summed = sums["own"] + sums["lanes"]
    if abs(summed - entry["power_mw"]) > TABLE_TOLERANCE_MW:
        failures.append(f"{level}: {entry['path']} gives {entry['power_mw']:.6f} mW and no lane figure, "
                        f"and its instances sum to {summed:.6f} mW, so how it counts its lanes is not known")
        return
    entry["block_mw"] = sums["own"] + sums["count"] * lane["power_mw"]
    entry["basis"] = (f"the top's {entry['power_mw']:.3f} mW with its {sums['lanes']:.3f} mW of lanes at their Liberty "
                      f"figure replaced by {sums['count']} x {lane['power_mw']:.3f} mW of the {PARTITION} run")
    print(f"PASS {level} lanes: the check's total is its instances' {summed:.6f} mW, so each of the "
          f"{sums['count']} lanes is put at the {PARTITION} run's {lane['power_mw']:.3f} mW")


# A level's figures on the usual workload, from its sign-off folder
def sign_off_figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    report = read_json(path)
    power = report.get("checks", {}).get("power", {})
    figures = report.get("figures", {})
    if power.get("status") != "pass" or not all(isinstance(figures.get(name), (int, float))
                                                for name in ("power_mw", "macro_power_mw")):
        cannot_run(f"{path} holds no passing power check with power_mw and macro_power_mw")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r" on the run (\S+),", total)
    note = next((LANE_NOTE.search(text) for text in power.get("notes", []) if LANE_NOTE.search(text)), None)
    return {"power_mw": float(figures["power_mw"]), "macro_mw": float(figures["macro_power_mw"]),
            "run": run.group(1) if run else "?", "lane_mw": float(note.group(1)) if note else None}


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
    for level, entry in entries.items():
        if entry:
            block_figure(level, entry, entries.get(PARTITION), failures)
    before = {level: sign_off_figures(options.before, level) for level in order} if options.before else {}
    if not options.before:
        print("No sign-off folder is given, so the figures on the usual workload are left out")

    # Figures beside the goals, only where every level was read and matched
    if all(entries.values()) and not failures:
        conditions = sorted({entry["condition"] for entry in entries.values()})
        runs = sorted({figures["run"] for figures in before.values()})
        title = f"{options.title or 'Power'} (estimate) on the run {options.workload}, {'; '.join(conditions)}"
        header = ["level", "goal"] + ([f"sign-off ({', '.join(runs)})"] if before else []) \
            + [options.workload, "against the goal"]
        rows = []
        notes = []
        for level in order:
            entry = entries[level]
            margin = goals[level] - entry["block_mw"]
            state = f"within, {margin:.3f} mW under" if margin >= 0 else f"over by {-margin:.3f} mW"
            name = f"{level} with its lanes" if entry["lanes"] else level
            old = before.get(level)
            rows.append([name, f"at most {goals[level]:g} mW"] + ([f"{old['power_mw']:.3f} mW"] if before else [])
                        + [f"{entry['block_mw']:.3f} mW", state])
            if not entry["lanes"]:
                continue
            # Take the lanes off the usual workload's total at the lane's own figure
            own = memories = "-"
            if old and old["lane_mw"] is not None:
                lane_mw = before[PARTITION]["power_mw"] if PARTITION in before else old["lane_mw"]
                own = f"{old['power_mw'] - entry['lanes'] * lane_mw:.3f} mW"
                memories = f"{old['macro_mw'] - entry['lanes'] * lane_mw:.3f} mW"
            rows.append([f"{level} own cells and SRAMs", ""] + ([own] if before else []) + [f"{entry['own_mw']:.3f} mW", ""])
            rows.append([f"{level} SRAMs", ""] + ([memories] if before else []) + [f"{entry['memories_mw']:.3f} mW", ""])
            notes.append(f"{name} on {options.workload}: {entry['basis']}.")
        lines = table(title, header, rows) + notes
        versions = ", ".join(sorted({entry["version"] for entry in entries.values()}))
        lines.append(f"Estimate: activity from the bench's {options.workload} run without cell delays, and the goals "
                     f"are set on the bench's workload run. Sign-off {versions}, "
                     + ", ".join(f"{level} from {entries[level]['path']}" for level in order) + ".")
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

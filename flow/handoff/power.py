#!/usr/bin/env python3
# Power of both levels from a sign-off folder

import argparse
import csv
import datetime
import json
import os
import sys

PARTITION = "frx_lane"


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the figures could not be read)")
    sys.exit(1)


def read_level(folder, level, design):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or "power_mw" not in report.get("figures", {}):
        cannot_run(f"{path} holds no power check or no power_mw")

    # Sum the SRAMs and count the partitions from the instance table
    table = os.path.join(folder, level, "power", "instances.tsv")
    if not os.path.isfile(table):
        cannot_run(f"{table} is missing")
    memories = 0.0
    partitions = 0
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13_"):
                memories += float(row["total_w"]) * 1000.0
            elif row["cell"] == PARTITION:
                partitions += 1

    layout = next((digest for name, digest in report.get("inputs", {}).items()
                   if name.endswith(f"{design}/final.def")), None)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {
        "path": path,
        "report": report,
        "power": power,
        "memories": memories,
        "partitions": partitions,
        "layout": layout,
        "written": written.strftime("%Y-%m-%d %H:%M UTC"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder with one folder a level")
    parser.add_argument("--top", default="frx_top", help="sign-off run of the top")
    options = parser.parse_args()

    designs = {PARTITION: PARTITION, options.top: "frx_top"}
    levels = {level: read_level(options.folder, level, design) for level, design in designs.items()}
    failures = []
    lane_mw = levels[PARTITION]["report"]["figures"]["power_mw"]

    for level, design in designs.items():
        entry = levels[level]
        report = entry["report"]
        figures = report["figures"]
        total = next((item["text"] for item in entry["power"].get("items", []) if item.get("name") == "total"), "-")
        print(f"{level}: {entry['path']}, written {entry['written']}")
        print(f"  sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')}, "
              f"power check {entry['power'].get('status', '?')}"
              + (", release bars" if report.get("release") else ""))
        if entry["layout"]:
            print(f"  layout {design}/final.def sha256 {entry['layout']}")
        print(f"  total: {total}")
        own = sum(figures.get(f"{kind}_power_mw", 0.0) for kind in ("internal", "switching", "leakage"))
        print(f"  own cells and SRAMs {own:.2f} mW (internal {figures.get('internal_power_mw', 0.0):.2f}, "
              f"switching {figures.get('switching_power_mw', 0.0):.2f}, leakage {figures.get('leakage_power_mw', 0.0):.3f}), "
              f"of which SRAMs {entry['memories']:.2f} and clock tree {figures.get('clock_power_mw', 0.0):.2f} mW")

        # Split off the lanes, which the top counts at their own run's figure
        if entry["partitions"]:
            lanes = figures["power_mw"] - own
            each = lanes / entry["partitions"]
            print(f"  {entry['partitions']} lanes counted at {each:.2f} mW each, {lanes:.2f} mW")
            print(f"  SRAMs of the top and its lanes: "
                  f"{entry['memories'] + entry['partitions'] * levels[PARTITION]['memories']:.2f} mW")
            if abs(each - lane_mw) > 0.01:
                failures.append(f"{level} counts each lane at {each:.2f} mW, but {levels[PARTITION]['path']} "
                                f"gives {lane_mw:.2f} mW, so the two reports are not of one run")
        for note in entry["power"].get("notes", []):
            print(f"  note: {note}")
        if entry["power"].get("status") != "pass":
            failures.append(f"{level}: the power check did not pass, so its figures can't be quoted")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"RESULT FAIL ({len(failures)} failures)" if failures else "RESULT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

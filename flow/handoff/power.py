#!/usr/bin/env python3
# Power of both levels from a sign-off folder

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spare_inventory  # noqa: E402

PARTITION = "frx_lane"
NANOWATTS = {"fW": 1e-6, "pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}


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


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def nanowatts(unit):
    for suffix in sorted(NANOWATTS, key=len, reverse=True):
        if unit.endswith(suffix):
            scale = unit[:-len(suffix)] or "1"
            try:
                return float(scale) * NANOWATTS[suffix]
            except ValueError:
                break
    cannot_run(f"leakage_power_unit '{unit}' of the Liberty is not understood")


# Leakage of a level's spare cells from its DEF, at the Liberty's default leakage of each master
def spare_leakage(level, design, path, entry, liberty_path, failures):
    settings_path = os.path.join(ROOT, "flow", design, "settings.tcl")
    settings, library, layout, result = spare_inventory.inventory(path, settings_path, liberty_path)
    for failure in result["failures"]:
        failures.append(f"{level} spares: {failure}")
    if entry["layout"] and digest(path) != entry["layout"]:
        failures.append(f"{level}: {path} is not the layout that {entry['path']} signed off "
                        f"(sha256 {entry['layout'][:12]}...)")
    elif not entry["layout"]:
        failures.append(f"{level}: {entry['path']} names no final.def, so {path} can't be matched to it")
    scale = nanowatts(library["leakage_unit"])
    cells = library["cells"]
    rows = []
    for master in settings["kinds"]:
        unused = sum(1 for spare in result["spares"] if spare["master"] == master and not spare["used"])
        if cells[master]["leakage"] is None:
            failures.append(f"{master} has no cell_leakage_power in {liberty_path}")
            continue
        rows.append((master, unused, cells[master]["leakage"], unused * cells[master]["leakage"] * scale))
    tie_master = " and ".join(settings["tie_masters"].values())
    ties = len(result["ties"])
    for master in settings["tie_masters"].values():
        if cells[master]["leakage"] is None:
            failures.append(f"{master} has no cell_leakage_power in {liberty_path}")
    tie_leakage = sum(cells[tie["master"]]["leakage"] or 0.0 for tie in result["ties"]) * scale
    return {
        "path": path,
        "library": library,
        "clusters": len(result["clusters"]),
        "spares": len(result["spares"]),
        "unused": sum(row[1] for row in rows),
        "rows": rows,
        "tie_master": tie_master,
        "ties": ties,
        "tie_leakage": tie_leakage,
        "spare_nw": sum(row[3] for row in rows),
        "lanes": layout["masters"].get(PARTITION, 0),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder with one folder a level")
    parser.add_argument("--top", default="frx_top", help="sign-off run of the top")
    parser.add_argument("--before", help="sign-off run of the top that the change starts from, such as frx_top")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="RUN=DEF, the final DEF that each sign-off run read, for its spares")
    parser.add_argument("--liberty", required=True, help="the kit's typical standard-cell Liberty")
    options = parser.parse_args()
    defs = dict(item.split("=", 1) for item in options.defs if "=" in item)
    if options.before == options.top:
        options.before = None

    designs = {PARTITION: PARTITION, options.top: "frx_top"}
    if options.before:
        designs = {PARTITION: PARTITION, options.before: "frx_top", options.top: "frx_top"}
    levels = {level: read_level(options.folder, level, design) for level, design in designs.items()}
    failures = []
    lane_mw = levels[PARTITION]["report"]["figures"]["power_mw"]

    for level, design in designs.items():
        entry = levels[level]
        report = entry["report"]
        figures = report["figures"]
        total = next((item["text"] for item in entry["power"].get("items", []) if item.get("name") == "total"), "-")
        entry["total"] = total
        print(f"{level}: {entry['path']}, written {entry['written']}")
        print(f"  sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')}, "
              f"power check {entry['power'].get('status', '?')}"
              + (", release bars" if report.get("release") else ""))
        if entry["layout"]:
            print(f"  layout {design}/final.def sha256 {entry['layout']}")
        print(f"  total: {total}")
        own = sum(figures.get(f"{kind}_power_mw", 0.0) for kind in ("internal", "switching", "leakage"))
        entry["own"] = own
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

    # The change's cost, on the same lane run and workload
    if options.before:
        before, after = levels[options.before], levels[options.top]
        conditions = [re.sub(r"^[\d.]+\s*\w*W\s*", "", entry["total"]) for entry in (before, after)]
        if conditions[0] != conditions[1]:
            failures.append(f"{options.before} gives its power '{conditions[0]}' and {options.top} '{conditions[1]}', "
                            f"so the two can't be compared")
        for label, old, new in (("block", before["report"]["figures"]["power_mw"], after["report"]["figures"]["power_mw"]),
                                ("top's own cells and SRAMs", before["own"], after["own"])):
            change = new - old
            share = f" ({100.0 * change / old:+.2f}%)" if old else ""
            print(f"Power of the {label} at the typical corner: {old:.3f} mW before ({options.before}), "
                  f"{new:.3f} mW after ({options.top}), {change:+.3f} mW{share}")

    # Leakage of the spare cells at the typical corner
    spares = {}
    for level, design in designs.items():
        if level not in defs:
            cannot_run(f"no final DEF of {level} is given (--def {level}=PATH)")
        spares[level] = spare_leakage(level, design, defs[level], levels[level], options.liberty, failures)
    library = spares[PARTITION]["library"]
    unit = library["leakage_unit"][1:] if library["leakage_unit"].startswith("1") else library["leakage_unit"]
    print(f"Spare cells' leakage at the typical corner, an estimate from each master's cell_leakage_power in "
          f"{library['name']} ({library['path']}, unit {library['leakage_unit']}), which is the Liberty's "
          f"default leakage and not its state-dependent leakage_power")
    for level, entry in spares.items():
        print(f"{level}: {entry['path']}, {entry['clusters']} clusters, {entry['spares']} spares of which "
              f"{entry['unused']} unused")
        for master, unused, leakage, total in entry["rows"]:
            print(f"  {master:<18} {unused:>5} unused x {leakage:9.3f} {unit} = {total:9.3f} nW")
        signed = levels[level]["report"]["figures"].get("leakage_power_mw", 0.0) * 1e6
        share = f", {100.0 * (entry['spare_nw'] + entry['tie_leakage']) / signed:.2f}% of the level's leakage in sign-off" \
            if signed else ""
        print(f"  unused spares {entry['spare_nw']:.3f} nW, and their {entry['ties']} {entry['tie_master']} cells "
              f"{entry['tie_leakage']:.3f} nW, {entry['spare_nw'] + entry['tie_leakage']:.3f} nW in all{share}")
    top = spares[options.top]
    lane = spares[PARTITION]
    if top["lanes"] == 0:
        failures.append(f"{top['path']} holds no {PARTITION} instance, so the block's figure can't be made")
    chip_spares = top["lanes"] * lane["spare_nw"] + top["spare_nw"]
    chip_all = chip_spares + top["lanes"] * lane["tie_leakage"] + top["tie_leakage"]
    print(f"{options.top} with its {top['lanes']} lanes: unused spares {chip_spares:.3f} nW, "
          f"{chip_all:.3f} nW with their tie cells (estimate)")

    for failure in failures:
        print(f"FAIL {failure}")
    count = len(failures)
    print(f"RESULT FAIL ({count} failure{'' if count == 1 else 's'})" if failures else "RESULT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Bad power runs on the reorder workload

import copy
import json
import os
import sys

report_path, table_path, config_path, out = sys.argv[1:5]
with open(report_path) as handle:
    lane = json.load(handle)
with open(table_path) as handle:
    table = handle.read()


def write(case, report, table=None):
    folder = os.path.join(out, case)
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    if report is not None:
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump(report, handle, indent=1)
    if table is not None:
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
            handle.write(table)
    print(f"Wrote {folder}")


def on_run(report, run):
    report = copy.deepcopy(report)
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            item["text"] = item["text"].replace("test=workload", run)
    return report


reorder = on_run(lane, "test=reorder")

# Keep the workload run's report, as though the workload had not been changed
write("workload", lane, table)

# Fail the check on too few annotated pins
failed = copy.deepcopy(reorder)
failed["verdict"] = "FAIL"
failed["checks"]["power"]["status"] = "fail"
failed["checks"]["power"]["items"].insert(0, {"name": "annotated", "status": "fail",
                                              "text": "61 % (at least 95), of 45916 pins"})
write("failed", failed, table)

# Leave no report, as a run that crashed would
write("missing", None)

# A lane on the reorder run, and a top that counts its lanes at the workload's figure
write("lane", reorder, table)
top = copy.deepcopy(reorder)
top["name"] = top["top"] = "frx_top"
top["checks"]["power"]["notes"] = ["each frx_lane counts with the 14.41 mW of its own run"]
lanes = "".join(f"u_lane{index}\tfrx_lane\t0\t0\t0\t0\n" for index in range(4))
write("top", top, table + lanes)

# A top whose total is neither its instances' sum nor says what its lanes count at
silent = copy.deepcopy(top)
silent["checks"]["power"]["notes"] = []
silent["figures"]["power_mw"] = 60.0
write("silent", silent, table + lanes)

# A lane configuration that sets the workload already
with open(config_path) as handle:
    config = handle.read()
os.makedirs(out, exist_ok=True)
path = os.path.join(out, "frx_lane.toml")
with open(path, "w") as handle:
    handle.write(config.rstrip() + '\n\n[power]\nworkload = "test=workload"\n')
print(f"Wrote {path}")

#!/usr/bin/env python3
# Bad sign-off folders for the power tables

import json
import os
import sys

report_path, table_path, out = sys.argv[1:4]
with open(report_path) as handle:
    report = json.load(handle)
with open(table_path) as handle:
    table = handle.read()


def write(case, report, table):
    folder = os.path.join(out, case)
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write(table)
    print(f"Wrote {folder}")


# Keep both as they are, with the clock buffer _0412_ named as logic
write("misplaced", report, table)

# Cut the table's last line inside its total
write("truncated", report, table[:-6])

# Take the power check out of the report
checks = {name: check for name, check in report["checks"].items() if name != "power"}
write("no_power", dict(report, checks=checks), table)

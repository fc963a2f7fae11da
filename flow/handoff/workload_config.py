#!/usr/bin/env python3
# Sign-off configurations on another workload

import argparse
import os
import re
import sys
import tomllib


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (no configuration was written)")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    try:
        return text, tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        cannot_run(f"{path} can't be read ({error})")


def expand(path, names):
    return re.sub(r"\$(\w+)", lambda match: str(names.get(match.group(1), match.group(0))), path)


def included(data):
    value = data.get("include", [])
    return [value] if isinstance(value, str) else list(value)


# Replace one quoted string, which must stand exactly once in the text
def replace_once(text, old, new, path):
    quoted = f'"{old}"'
    count = text.count(quoted)
    if count != 1:
        cannot_run(f"{path} holds {quoted} {count} times, not once, so it can't be rewritten")
    return text.replace(quoted, f'"{new}"')


def macro_reports(data):
    return {macro.get("name"): macro["report"] for macro in data.get("macro", []) if "report" in macro}


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"Wrote {path}")


def copy_config(config, workload, reports, out):
    print(f"Reading {config}")
    text, data = read(config)
    names = data.get("vars", {})
    title = f"# {config} with the power check's workload set to {workload}\n"

    # Refuse a workload that is already set, since an included file can't be overridden
    sources = [(config, data)]
    for path in included(data):
        expanded = expand(path, names)
        _, part = read(expanded)
        sources.append((expanded, part))
    for path, part in sources:
        if "workload" in part.get("power", {}):
            cannot_run(f"{path} already sets the power check's workload to '{part['power']['workload']}'")
        if path == config and "power" in part:
            cannot_run(f"{path} has a [power] table of its own, which this copy can't add to")

    # Point each hardened block at its own run on the same workload
    found = set()
    for path, part in sources:
        swaps = {name: old for name, old in macro_reports(part).items() if name in reports}
        if not swaps:
            continue
        body = text if path == config else read(path)[0]
        for name, old in swaps.items():
            body = replace_once(body, old, reports[name], path)
            print(f"{path}: {name} counts with {reports[name]} in place of {old}")
            found.add(name)
        if path == config:
            text = body
        else:
            copy = os.path.join(out, os.path.basename(path))
            write(copy, f"# {path} with the reports of the hardened blocks' runs on {workload}\n{body}")
            original = next(item for item in included(data) if expand(item, names) == path)
            text = replace_once(text, original, copy, config)
    missing = sorted(set(reports) - found)
    if missing:
        cannot_run(f"{config} gives no report for the macro {', '.join(missing)}")

    # Add the workload
    copy = os.path.join(out, os.path.basename(config))
    text = f"{title}{text.rstrip()}\n\n# Workload of the power check\n[power]\nworkload = \"{workload}\"\n"
    write(copy, text)

    # Read the copy back as sign-off will
    _, result = read(copy)
    if result.get("power", {}).get("workload") != workload:
        cannot_run(f"{copy} does not read back with the workload {workload}")
    reread = {}
    for path in included(result):
        reread.update(macro_reports(read(expand(path, names))[1]))
    reread.update(macro_reports(result))
    for name, report in reports.items():
        if reread.get(name) != report:
            cannot_run(f"{copy} reads back with {name} counting at {reread.get(name)}, not {report}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configs", nargs="+", help="the sign-off configurations to copy")
    parser.add_argument("--workload", required=True, help="the bench run, as sign-off names it, such as test=reorder")
    parser.add_argument("--report", action="append", default=[],
                        help="MACRO=REPORT, the report of a hardened block's own run on that workload")
    parser.add_argument("--out", required=True, help="folder for the copies")
    options = parser.parse_args()

    reports = {}
    for item in options.report:
        name, _, path = item.partition("=")
        if not name or not path:
            cannot_run(f"--report {item} is not MACRO=REPORT")
        reports[name] = path
    os.makedirs(options.out, exist_ok=True)

    # Find the hardened blocks that each level holds
    holders = {}
    for config in options.configs:
        _, data = read(config)
        held = macro_reports(data)
        for path in included(data):
            held.update(macro_reports(read(expand(path, data.get("vars", {})))[1]))
        holders[config] = held
    unused = sorted(name for name in reports if not any(name in held for held in holders.values()))
    if unused:
        cannot_run(f"no configuration holds the macro {', '.join(unused)}")

    # Copy each level with the reports of the blocks it holds
    for config, held in holders.items():
        copy_config(config, options.workload, {name: path for name, path in reports.items() if name in held}, options.out)
    print("RESULT PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Spare cells of a level

import argparse
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
import liberty  # noqa: E402

START = time.time()


def progress(text):
    print(f"[{time.time() - START:5.1f} s] {text}", flush=True)


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the inventory could not be made)")
    sys.exit(1)


def kind_of(master):
    kind = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return re.sub(r"_\d+$", "", kind)


def read_settings(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name, braced, plain in re.findall(r"^\s*set\s+(\w+)\s+(?:\{(.*?)\}|(\S+))", text, re.S | re.M):
        values[name] = braced if braced else plain
    needed = ("spare_kinds", "spare_prefix", "spare_tie_master", "spare_tie_high_master", "spare_tie_fanout",
              "spare_flop_ties")
    missing = [name for name in needed if name not in values]
    if missing:
        cannot_run(f"{path} sets no {', '.join(missing)}")
    words = values["spare_kinds"].split()
    if not words or len(words) % 2:
        cannot_run(f"spare_kinds in {path} is not a list of master and count")
    kinds = {}
    for master, count in zip(words[0::2], words[1::2]):
        kinds[master] = int(count)
    words = values["spare_flop_ties"].split()
    if not words or len(words) % 2 or any(level not in ("low", "high") for level in words[1::2]):
        cannot_run(f"spare_flop_ties in {path} is not a list of pin and level, low or high")
    return {
        "path": path,
        "kinds": kinds,
        "prefix": values["spare_prefix"],
        "tie_master": values["spare_tie_master"],
        "tie_masters": {"low": values["spare_tie_master"], "high": values["spare_tie_high_master"]},
        "flop_ties": dict(zip(words[0::2], words[1::2])),
        "high_kinds": set(values.get("spare_high_kinds", "").split()),
        "tie_fanout": int(values["spare_tie_fanout"]),
        "clusters_least": int(values.get("spare_clusters_least", "1")),
    }


# Pin directions and default leakage of the spare and tie masters
def read_liberty(path, masters):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    progress(f"Reading {path}")
    with open(path, errors="replace") as handle:
        root = liberty.parse(handle.read())
    library = root.children[0] if root.children else None
    if library is None or library.kind != "library":
        cannot_run(f"{path} holds no library")
    unit = library.attributes.get("leakage_power_unit", "").strip('"')
    cells = {}
    for cell in library.find("cell"):
        name = cell.names[0] if cell.names else ""
        if name not in masters:
            continue
        pins = {pin.names[0]: pin.attributes.get("direction", "") for pin in cell.find("pin") if pin.names}
        leakage = cell.attributes.get("cell_leakage_power")
        cells[name] = {
            "inputs": sorted(pin for pin, direction in pins.items() if direction == "input"),
            "outputs": sorted(pin for pin, direction in pins.items() if direction == "output"),
            "leakage": float(leakage) if leakage is not None else None,
            "register": bool(cell.find("ff")),
        }
    missing = sorted(set(masters) - set(cells))
    if missing:
        cannot_run(f"{path} has no cell {', '.join(missing)}")
    return {"path": path, "name": library.names[0] if library.names else "", "leakage_unit": unit, "cells": cells}


# Components and connections of the spare and tie cells
# Only the spares' placements are kept, but every net's connections, so
# that a flop's output can be followed along its chain.
def read_def(path, prefix):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    progress(f"Reading {path}")
    units = None
    design = None
    components = {}
    masters = {}
    instances = {}
    nets = {}
    section = None
    statement = []
    net_name = None
    net_pins = []
    connecting = False
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif re.match(r"COMPONENTS\s+\d+", stripped):
                    section = "components"
                elif re.match(r"NETS\s+\d+", stripped):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if section == "nets" and net_name is not None:
                    nets[net_name] = net_pins
                section = None
                net_name = None
                continue

            # Read one component statement at a time
            if section == "components":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    continue
                name, master = words[1], words[2]
                masters[master] = masters.get(master, 0) + 1
                instances[name] = master
                if prefix not in name:
                    continue
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                components[name] = {
                    "master": master,
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else "-",
                }
                continue

            # Read the connections of each net, which end at its first property
            start = re.match(r"-\s+(\S+)(.*)", stripped)
            if start:
                if net_name is not None:
                    nets[net_name] = net_pins
                net_name, stripped = start.groups()
                net_pins = []
                connecting = True
            if connecting:
                head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                if len(head) > 1:
                    connecting = False
                net_pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
    if units is None:
        cannot_run(f"{path} gives no UNITS DISTANCE MICRONS")
    if not masters:
        cannot_run(f"{path} has no COMPONENTS")
    return {"path": path, "design": design, "units": units, "components": components, "masters": masters,
            "instances": instances, "nets": nets}


# Tie level of each input of a spare master, low, high or live
# A gate's inputs are held high where the settings list its master, else
# low. A flop keeps the ties of its settings, and its other inputs take the
# clock tree, scan enable and chain.
def input_levels(master, cell, settings):
    if not cell["register"]:
        level = "high" if master in settings["high_kinds"] else "low"
        return {pin: level for pin in cell["inputs"]}
    return {pin: settings["flop_ties"].get(pin, "live") for pin in cell["inputs"]}


# Loads behind a net, through buffers and inverters, that are no scan input or scan output port
def loads_beyond_chain(layout, net, own):
    seen = {net}
    queue = [(net, own)]
    loads = []
    while queue:
        current, driver = queue.pop()
        for instance, pin in layout["nets"].get(current, []):
            if instance == driver:
                continue
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    loads.append(f"port {pin}")
                continue
            if pin == "SCD":
                continue
            master = layout["instances"].get(instance, "")
            if not re.match(r"sg13g2_(buf|dlygate|inv)", master) or pin != "A":
                loads.append(f"{instance}/{pin}")
                continue
            for following, items in layout["outputs"].get(instance, {}).items():
                if following not in seen:
                    seen.add(following)
                    queue.append((following, instance))
    return loads


def analyse(layout, settings, library):
    prefix = settings["prefix"]
    tie_masters = settings["tie_masters"]
    kinds = {kind_of(master): master for master in settings["kinds"]}
    for master in tie_masters.values():
        kinds[kind_of(master)] = master
    pattern = re.compile(rf"^{re.escape(prefix)}_c(\d\d)_([a-z0-9]+)_(\d+)$")
    failures = []
    notes = []

    # Sort each instance with the prefix into its cluster by name
    spares = []
    ties = []
    for name, component in sorted(layout["components"].items()):
        found = pattern.match(name)
        if not found:
            failures.append(f"name {name} ({component['master']}) can't be read as {prefix}_cNN_KIND_I")
            continue
        cluster, kind, index = found.group(1), found.group(2), int(found.group(3))
        if kind not in kinds:
            failures.append(f"name {name}: {kind} is no spare or tie kind of the settings")
            continue
        if component["master"] != kinds[kind]:
            failures.append(f"name {name} says {kinds[kind]}, but the instance is a {component['master']}")
            continue
        entry = dict(component, name=name, cluster=cluster, kind=kind, index=index)
        (ties if component["master"] in tie_masters.values() else spares).append(entry)
    if not spares:
        failures.append(f"no spare: {layout['path']} holds no instance {prefix}_cNN_KIND_I of a spare master")

    # Connections by instance and pin, and the outputs of buffers and inverters
    pins_of = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance in layout["components"]:
                pins_of.setdefault(instance, {})[pin] = net
    layout["outputs"] = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|dlygate|inv)", layout["instances"].get(instance, "")):
                layout["outputs"].setdefault(instance, {})[net] = pins

    # Tied inputs of a cluster and the tie cells that they need
    inputs = {"low": 0, "high": 0}
    for master, count in settings["kinds"].items():
        for level in input_levels(master, library["cells"][master], settings).values():
            if level != "live":
                inputs[level] += count
    tie_count = {level: math.ceil(number / settings["tie_fanout"]) for level, number in inputs.items()}

    # Tie nets of each cluster and their level, found by their driver
    # A cluster numbers its tie nets from its low ties on.
    tie_nets = {}
    tie_levels = {}
    for tie in ties:
        level = next(level for level, master in tie_masters.items() if master == tie["master"])
        net = pins_of.get(tie["name"], {}).get(library["cells"][tie["master"]]["outputs"][0])
        tie["net"] = net
        tie["loads"] = [item for item in layout["nets"].get(net, []) if item[0] != tie["name"]] if net else []
        if net is None:
            notes.append(f"tie cell {tie['name']} drives no net")
            continue
        tie_nets[net] = tie["cluster"]
        tie_levels[net] = level
        expected = f"{prefix}_c{tie['cluster']}_tie_{tie['index'] + (tie_count['low'] if level == 'high' else 0)}"
        if net != expected:
            notes.append(f"tie cell {tie['name']} drives {net}, not {expected}")
        if len(tie["loads"]) > settings["tie_fanout"]:
            failures.append(f"tie net {net} of cluster {tie['cluster']} drives {len(tie['loads'])} inputs, "
                            f"more than {settings['tie_fanout']}")
        outside = [f"{instance}/{pin}" for instance, pin in tie["loads"]
                   if not instance.startswith(f"{prefix}_c{tie['cluster']}_")]
        if outside:
            notes.append(f"tie net {net} of cluster {tie['cluster']} also drives {', '.join(outside[:4])}"
                         + (f" and {len(outside) - 4} more" if len(outside) > 4 else ""))

    # Judge each spare as used once a tied input has left its cluster's tie nets
    # of its level. A flop's live inputs must be on no tie net, and its output
    # counts only beyond its chain.
    for spare in spares:
        cell = library["cells"][spare["master"]]
        connected = pins_of.get(spare["name"], {})
        reasons = []
        for pin, level in input_levels(spare["master"], cell, settings).items():
            net = connected.get(pin)
            if net is None:
                failures.append(f"spare {spare['name']}: input {pin} is on no net")
            elif level == "live":
                if net in tie_levels:
                    failures.append(f"spare flop {spare['name']}: {pin} is on tie net {net}, "
                                    f"off its {'clock tree' if pin == 'CLK' else 'chain'}")
            elif tie_nets.get(net) != spare["cluster"] or tie_levels[net] != level:
                reasons.append(f"{pin} on {net}")
        loads = []
        for pin in cell["outputs"]:
            net = connected.get(pin)
            if not net:
                continue
            if cell["register"]:
                loads += [(pin, f"{net} to {load}") for load in loads_beyond_chain(layout, net, spare["name"])[:1]]
            elif any(item[0] != spare["name"] for item in layout["nets"].get(net, [])):
                loads.append((pin, net))
        spare["used"] = bool(reasons)
        spare["reasons"] = reasons
        spare["pins"] = [(pin, connected.get(pin, "-")) for pin in cell["inputs"] + cell["outputs"]]
        spare["register"] = cell["register"]
        if reasons and not loads:
            failures.append(f"spare {spare['name']} is used ({', '.join(reasons[:2])}), but its output drives nothing")
        if not reasons and loads:
            failures.append(f"spare {spare['name']} has every tied input on a tie net, but "
                            f"{', '.join(f'{pin} drives {net}' for pin, net in loads)}")

    # Compare each cluster's mix with the settings
    expected_mix = {kind_of(master): count for master, count in settings["kinds"].items()}
    for level, master in tie_masters.items():
        expected_mix[kind_of(master)] = tie_count[level]
    clusters = sorted({entry["cluster"] for entry in spares + ties})
    last = max((int(cluster) for cluster in clusters), default=-1)
    for number in range(last + 1):
        cluster = f"{number:02d}"
        members = [entry for entry in spares + ties if entry["cluster"] == cluster]
        if not members:
            failures.append(f"cluster {cluster} has no cell, but cluster {last:02d} exists")
            continue
        for kind, count in expected_mix.items():
            indices = sorted(entry["index"] for entry in members if entry["kind"] == kind)
            if indices != list(range(count)):
                found = ", ".join(str(index) for index in indices) or "none"
                failures.append(f"cluster {cluster} has {len(indices)} {kind} (index {found}), the settings give {count}")
    if clusters and len(clusters) < settings["clusters_least"]:
        failures.append(f"{len(clusters)} clusters, the settings ask for at least {settings['clusters_least']}")

    return {
        "spares": spares,
        "ties": ties,
        "clusters": clusters,
        "inputs": inputs,
        "tie_count": tie_count,
        "mix": expected_mix,
        "tie_nets": tie_nets,
        "failures": failures,
        "notes": notes,
    }


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def location(entry, units):
    if entry["x"] is None:
        return "-", "-", "unplaced"
    return f"{entry['x'] / units:.3f}", f"{entry['y'] / units:.3f}", entry["orient"]


def report(layout, settings, library, result):
    units = layout["units"]
    spares, ties = result["spares"], result["ties"]
    mix = ", ".join(f"{count} {kind}" for kind, count in result["mix"].items())
    lines = [f"Spare cells of {layout['design']} in {layout['path']}",
             "",
             f"Settings {settings['path']}: prefix {settings['prefix']}, a cluster of {mix}",
             f"({result['inputs']['low']} spare inputs held low and {result['inputs']['high']} held high, "
             f"at most {settings['tie_fanout']} on each tie net), at least {settings['clusters_least']} clusters.",
             "A spare flop holds " + " and ".join(f"{pin} {level}" for pin, level in settings["flop_ties"].items())
             + " on its ties, and takes its other inputs from its clock tree, scan enable and chain.",
             f"Pins from {library['path']}.",
             "Locations are the DEF placement points in um, the lower-left corner of the placed cell.",
             "", "Spares", ""]
    rows = []
    for spare in sorted(spares, key=lambda entry: (entry["cluster"], entry["kind"], entry["index"])):
        x, y, orient = location(spare, units)
        state = "used (" + ", ".join(spare["reasons"][:3]) + (", ..." if len(spare["reasons"]) > 3 else "") + ")" \
            if spare["used"] else "unused"
        rows.append((spare["cluster"], spare["name"], spare["kind"], spare["master"], x, y, orient, state))
    lines += table(rows, ("cluster", "instance", "kind", "master", "x", "y", "orient", "state"))

    # Nets on every pin of each used spare
    used = [spare for spare in spares if spare["used"]]
    lines += ["", f"Used spares and the nets on their pins ({len(used)})", ""]
    rows = []
    for spare in sorted(used, key=lambda entry: (entry["cluster"], entry["kind"], entry["index"])):
        for number, (pin, net) in enumerate(spare["pins"]):
            tie = " (tie)" if result["tie_nets"].get(net) == spare["cluster"] else ""
            rows.append((spare["name"] if number == 0 else "", spare["kind"] if number == 0 else "", pin, net + tie))
    lines += table(rows, ("instance", "kind", "pin", "net")) if rows else ["none"]

    # Clock, scan and output nets of every spare flop
    flops = [spare for spare in spares if spare["register"]]
    lines += ["", f"Spare flops on their clock trees and chains ({len(flops)})", ""]
    rows = []
    for spare in sorted(flops, key=lambda entry: (entry["cluster"], entry["index"])):
        pins = dict(spare["pins"])
        rows.append((spare["cluster"], spare["name"], pins.get("CLK", "-"), pins.get("SCE", "-"),
                     pins.get("SCD", "-"), pins.get("Q", "-"), "used" if spare["used"] else "unused"))
    lines += table(rows, ("cluster", "instance", "CLK", "SCE", "SCD", "Q", "state")) if rows else ["none"]

    lines += ["", "Tie cells", ""]
    rows = []
    for tie in sorted(ties, key=lambda entry: (entry["cluster"], entry["index"])):
        x, y, orient = location(tie, units)
        rows.append((tie["cluster"], tie["name"], tie["master"], x, y, orient, tie["net"] or "-", len(tie["loads"])))
    lines += table(rows, ("cluster", "instance", "master", "x", "y", "orient", "net", "loads"))

    lines += ["", "Totals by kind", ""]
    rows = []
    for master in settings["kinds"]:
        members = [spare for spare in spares if spare["master"] == master]
        used = sum(1 for spare in members if spare["used"])
        rows.append((kind_of(master), master, len(members), used, len(members) - used))
    used = sum(1 for spare in spares if spare["used"])
    rows.append(("all spares", "", len(spares), used, len(spares) - used))
    for master in settings["tie_masters"].values():
        rows.append((kind_of(master), master, sum(1 for tie in ties if tie["master"] == master), "", ""))
    lines += table(rows, ("kind", "master", "cells", "used", "unused"))
    lines += ["", f"Clusters: {len(result['clusters'])}"]

    if result["notes"]:
        lines += [""] + [f"NOTE {note}" for note in result["notes"][:40]]
        if len(result["notes"]) > 40:
            lines.append(f"and {len(result['notes']) - 40} more notes")
    failures = result["failures"]
    if failures:
        lines += [""] + [f"FAIL {failure}" for failure in failures[:60]]
        if len(failures) > 60:
            lines.append(f"and {len(failures) - 60} more failures")
    count = len(failures)
    lines += ["", f"RESULT FAIL ({count} failure{'' if count == 1 else 's'})" if failures else "RESULT PASS"]
    return lines


def inventory(def_path, settings_path, liberty_path):
    settings = read_settings(settings_path)
    library = read_liberty(liberty_path, list(settings["kinds"]) + list(settings["tie_masters"].values()))
    for master in settings["tie_masters"].values():
        if not library["cells"][master]["outputs"]:
            cannot_run(f"{master} has no output pin in {liberty_path}")
    layout = read_def(def_path, settings["prefix"])
    progress(f"{layout['design']}: {sum(layout['masters'].values())} components, "
             f"{len(layout['components'])} named with {settings['prefix']}")
    return settings, library, layout, analyse(layout, settings, library)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level")
    parser.add_argument("--settings", required=True, help="flow settings of the level")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the pins of each master")
    parser.add_argument("--report", help="file to write the inventory to")
    options = parser.parse_args()

    settings, library, layout, result = inventory(options.def_path, options.settings, options.liberty)
    lines = report(layout, settings, library, result)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if options.report:
        print(f"Wrote {options.report}")
    sys.exit(1 if result["failures"] else 0)


if __name__ == "__main__":
    main()

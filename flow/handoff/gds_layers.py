#!/usr/bin/env python3
# GDS layers changed against the base layout

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

START = time.time()

# Layers that a metal-only change may draw on, bottom up
ROUTING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# Layers of the kit that lie below Metal1
FRONT_END = ("Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD",
             "SalBlock", "ThickGateOx", "Cont")


def progress(text):
    print(f"[{time.time() - START:6.1f} s] {text}", flush=True)


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the comparison could not run)")
    sys.exit(1)


# Names of the kit's layers by GDS layer and datatype, from its layer properties
def read_layer_names(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        cannot_run(f"{path} names no GDS layer")
    return names


def read(path, top):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    progress(f"Reading {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        cannot_run(f"{path} has the top cells {tops}, not [{top}]")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Placements of a cell, by the name of what they place, so that two files compare
def placements(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        key = f"{instance.cell.name} {instance.cplx_trans}"
        if instance.is_regular_array():
            key += f" array {instance.a} {instance.na} {instance.b} {instance.nb}"
        found[key] += 1
    return found


def shapes(cell, index):
    return collections.Counter(str(shape) for shape in cell.shapes(index).each())


# Layers that a cell and all below it draw on
def drawn_layers(layout, cell, keys, cache):
    if cell.cell_index() not in cache:
        cache[cell.cell_index()] = {key for key, index in keys.items() if not cell.bbox_per_layer(index).empty()}
    return cache[cell.cell_index()]


def compare(base, changed):
    base_keys, changed_keys = layer_keys(base), layer_keys(changed)
    added = collections.Counter()
    removed = collections.Counter()
    placed = collections.Counter()
    unplaced = collections.Counter()
    cells = collections.defaultdict(set)

    # Shapes of each cell that both files hold, layer by layer
    names = sorted({cell.name for cell in base.each_cell()} & {cell.name for cell in changed.each_cell()})
    progress(f"Comparing the shapes of {len(names)} cells on {len(set(base_keys) | set(changed_keys))} layers")
    for name in names:
        old, new = base.cell(name), changed.cell(name)
        for key in set(base_keys) | set(changed_keys):
            old_count = old.shapes(base_keys[key]).size() if key in base_keys else 0
            new_count = new.shapes(changed_keys[key]).size() if key in changed_keys else 0
            if not old_count and not new_count:
                continue
            old_shapes = shapes(old, base_keys[key]) if old_count else collections.Counter()
            new_shapes = shapes(new, changed_keys[key]) if new_count else collections.Counter()
            if old_shapes == new_shapes:
                continue
            added[key] += sum((new_shapes - old_shapes).values())
            removed[key] += sum((old_shapes - new_shapes).values())
            cells[key].add(name)

        # A placement added or removed changes every layer of the cell it places
        old_places, new_places = placements(old), placements(new)
        if old_places == new_places:
            continue
        for layout, keys, difference, counter in ((changed, changed_keys, new_places - old_places, placed),
                                                  (base, base_keys, old_places - new_places, unplaced)):
            cache = {}
            for key, count in difference.items():
                child = layout.cell(key.split(" ", 1)[0])
                for layer in drawn_layers(layout, child, keys, cache):
                    counter[layer] += count
                    cells[layer].add(name)
    only_base = sorted({cell.name for cell in base.each_cell()} - set(names))
    only_changed = sorted({cell.name for cell in changed.each_cell()} - set(names))
    return added, removed, placed, unplaced, cells, only_base, only_changed


def layer_name(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def judge(key, names):
    name = names.get(key)
    if name is None:
        return "is not in the kit's layer table"
    base = name.split(".")[0]
    if base in ROUTING:
        return None
    if base in FRONT_END:
        return "lies below Metal1"
    return "is no routing metal or via"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    names = read_layer_names(options.layers)
    base = read(options.base, options.top)
    changed = read(options.changed, options.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        cannot_run(f"database units differ, {base.dbu} um against {changed.dbu} um")
    added, removed, placed, unplaced, cells, only_base, only_changed = compare(base, changed)

    # Report every layer that differs, bottom up as the kit lists them
    order = {key: position for position, key in enumerate(names)}
    differing = sorted(set(added) | set(removed) | set(placed) | set(unplaced),
                       key=lambda key: (order.get(key, len(order)), key))
    lines = [f"GDS layers of {options.top} that differ from the base layout",
             "",
             f"Base:    {options.base}",
             f"Changed: {options.changed}",
             f"Layer names from {options.layers}.",
             "Shapes are counted once in each cell that draws them. A placement added or removed counts on",
             "every layer that the placed cell draws on.",
             ""]
    rows = []
    failures = []
    for key in differing:
        reason = judge(key, names)
        where = ", ".join(sorted(cells[key])[:3]) + (f" and {len(cells[key]) - 3} more" if len(cells[key]) > 3 else "")
        rows.append((layer_name(key, names), f"{key[0]}/{key[1]}", added[key], removed[key], placed[key],
                     unplaced[key], where, "ok" if reason is None else "FAIL"))
        if reason:
            failures.append(f"{layer_name(key, names)} ({key[0]}/{key[1]}) differs, and it {reason}")
    header = ("layer", "GDS", "shapes added", "shapes removed", "placements added", "placements removed", "cells", "verdict")
    if rows:
        widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
        lines.append("  ".join("-" * width for width in widths).rstrip())
        lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    else:
        failures.append("no layer differs, so the changed layout is the base layout")

    masks = list(dict.fromkeys(layer_name(key, names).split(".")[0] for key in differing))
    lines += ["", f"Layers changed: {', '.join(masks) if masks else 'none'}"]
    if only_changed:
        lines.append(f"Cells only in the changed layout: {', '.join(only_changed[:8])}"
                     + (f" and {len(only_changed) - 8} more" if len(only_changed) > 8 else ""))
    if only_base:
        lines.append(f"Cells only in the base layout: {', '.join(only_base[:8])}"
                     + (f" and {len(only_base) - 8} more" if len(only_base) > 8 else ""))
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    count = len(failures)
    lines.append(f"RESULT FAIL ({count} failure{'' if count == 1 else 's'})" if failures else "RESULT PASS")
    print("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"Wrote {options.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

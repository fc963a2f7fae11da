#!/usr/bin/env python3
# Partitions and cell layouts in a merged GDS

import argparse
import fnmatch
import sys
import time

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Shapes of each cell's own, by layer, for a cell and all it calls
def shape_counts(layout, cell):
    counts = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        own = {}
        for layer in layout.layer_indexes():
            size = child.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                own[(info.layer, info.datatype)] = size
        counts[child.name] = own
    return counts


def kind_of(name, top, blocks, memories):
    if name in blocks:
        return "hardened partition"
    if any(fnmatch.fnmatch(name, pattern) for pattern in memories):
        return "SRAM"
    if name.startswith("sg13g2_"):
        return "standard cell"
    if name.upper().startswith("VIA") or "_VIA" in name.upper() or name.startswith("via"):
        return "via"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS=COUNT of a partition drawn in")
    parser.add_argument("--memories", default="RM_IHPSG13_*")
    parser.add_argument("--cells", required=True, help="list of placed cells to write")
    options = parser.parse_args()
    start = time.time()
    failures = []

    print(f"Reading {options.gds}")
    layout = read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        failures.append(f"FAIL top cells: {tops}, expected [{options.top}]")
    top = layout.cell(options.top)
    if top is None:
        print(f"FAIL no cell {options.top} in {options.gds}")
        sys.exit(1)

    # Check that each partition is drawn in, as its own GDS draws it
    blocks = {}
    for item in options.block:
        name, path, count = item.split("=")
        blocks[name] = (path, int(count))
    for name, (path, count) in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"FAIL {name}: no such cell in {options.gds}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        drawn = shape_counts(layout, cell)
        total = sum(sum(own.values()) for own in drawn.values())
        print(f"{name}: {placed} instances in {options.top}, {len(drawn)} cells, {total} shapes, "
              f"outline {cell.dbbox()}")
        if placed != count:
            failures.append(f"FAIL {name}: {placed} instances in {options.top}, expected {count}")
        if not drawn[name]:
            failures.append(f"FAIL {name}: the cell holds no shapes of its own")
        print(f"Reading {path}")
        own_layout = read(path)
        own_cell = own_layout.cell(name)
        if own_cell is None:
            failures.append(f"FAIL {name}: no such cell in {path}")
            continue
        if own_cell.dbbox() != cell.dbbox():
            failures.append(f"FAIL {name}: outline {cell.dbbox()} in {options.gds}, {own_cell.dbbox()} in {path}")
        expected = shape_counts(own_layout, own_cell)
        differing = sorted(cell for cell in set(expected) | set(drawn) if expected.get(cell) != drawn.get(cell))
        if differing:
            failures.append(f"FAIL {name}: {len(differing)} cells differ from {path}, such as {differing[:5]}")
        else:
            print(f"{name}: every cell and layer matches {path}")

    # List the cells that the levels place, each drawn in or left as a reference
    # A cell counts as drawn in when it or a cell below it holds a shape.
    parents = [top] + [layout.cell(name) for name in blocks if layout.cell(name) is not None]
    masters = {}
    for parent in parents:
        for instance in parent.each_inst():
            masters[instance.cell.name] = instance.cell
    kinds = {}
    for name, cell in masters.items():
        kind = kind_of(name, options.top, blocks, options.memories.split())
        state = "reference" if cell.bbox().empty() else "drawn"
        kinds.setdefault(kind, {"drawn": [], "reference": []})[state].append(name)
    lines = [f"Cells that {', '.join(parent.name for parent in parents)} place in {options.gds}"]
    for kind in ("hardened partition", "SRAM", "standard cell", "via", "other"):
        if kind not in kinds:
            continue
        drawn, empty = sorted(kinds[kind]["drawn"]), sorted(kinds[kind]["reference"])
        lines.append(f"  {kind}: {len(drawn)} drawn in, {len(empty)} left as references")
        if kind in ("hardened partition", "SRAM"):
            lines += [f"    drawn in: {name}" for name in drawn]
        lines += [f"    reference: {name}" for name in empty]
    with open(options.cells, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for failure in failures:
        print(failure)
    print(f"Checked {options.gds} in {time.time() - start:.1f} s")
    print("RESULT FAIL" if failures else "RESULT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

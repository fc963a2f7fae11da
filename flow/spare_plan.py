#!/usr/bin/env python3
"""Spare cluster plan"""

import argparse
import sys

import numpy


def read_layout(path):
    layout = {"rows": [], "registers": [], "blocked": [], "cells": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "dbu":
                    layout["dbu"] = int(words[1])
                elif kind == "core":
                    layout["core"] = [int(word) for word in words[1:5]]
                elif kind == "row":
                    x, y, sites, site_width, height = (int(word) for word in words[1:6])
                    layout["rows"].append((x, y, sites, site_width, height, words[6]))
                elif kind == "register":
                    domain = words[4] if len(words) > 4 and words[4] != "-" else None
                    layout["registers"].append((int(words[1]), int(words[2]), words[3], domain))
                elif kind in ("placed", "keepout"):
                    box = tuple(int(word) for word in words[1:5])
                    layout["blocked"].append((kind, box))
                elif kind == "cell":
                    layout["cells"].append((words[1], words[2], int(words[3])))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                sys.exit(f"FAIL {path}:{number}: {error}: {line.strip()}")
    for key in ("dbu", "core"):
        if key not in layout:
            sys.exit(f"FAIL {path}: no {key} record")
    for key in ("rows", "registers", "cells"):
        if not layout[key]:
            sys.exit(f"FAIL {path}: no {key[:-1]} records")
    return layout


# Count unserved registers within reach of every candidate
# A Manhattan diamond is a square after turning the plane by 45 degrees, so a
# summed-area table over the turned coordinates counts every window at once.
class WindowCounter:
    def __init__(self, points, candidates, reach, pitch):
        self.u = points[:, 0] + points[:, 1]
        self.v = points[:, 0] - points[:, 1]
        self.pitch = pitch
        self.u_low = self.u.min() - reach
        self.v_low = self.v.min() - reach
        self.bins_u = int((self.u.max() + reach - self.u_low) / pitch) + 2
        self.bins_v = int((self.v.max() + reach - self.v_low) / pitch) + 2
        span = int(reach / pitch)
        index_u = numpy.floor((candidates[:, 0] + candidates[:, 1] - self.u_low) / pitch).astype(int)
        index_v = numpy.floor((candidates[:, 0] - candidates[:, 1] - self.v_low) / pitch).astype(int)
        self.low_u = numpy.clip(index_u - span, 0, self.bins_u)
        self.high_u = numpy.clip(index_u + span + 1, 0, self.bins_u)
        self.low_v = numpy.clip(index_v - span, 0, self.bins_v)
        self.high_v = numpy.clip(index_v + span + 1, 0, self.bins_v)

    def counts(self, selected):
        histogram = numpy.zeros((self.bins_u + 1, self.bins_v + 1))
        reg_u = numpy.floor((self.u[selected] - self.u_low) / self.pitch).astype(int) + 1
        reg_v = numpy.floor((self.v[selected] - self.v_low) / self.pitch).astype(int) + 1
        numpy.add.at(histogram, (reg_u, reg_v), 1)
        summed = histogram.cumsum(0).cumsum(1)
        return (summed[self.high_u, self.high_v] - summed[self.low_u, self.high_v]
                - summed[self.high_u, self.low_v] + summed[self.low_u, self.low_v])


def manhattan(points, centre):
    return numpy.abs(points[:, 0] - centre[0]) + numpy.abs(points[:, 1] - centre[1])


def nearest_candidate(candidates, point):
    return candidates[int(numpy.argmin(manhattan(candidates, point)))]


# Cover every register not yet within reach of a centre
# Each round sets a centre where the most uncovered registers lie within reach.
def cover(points, centres, candidates, counter, reach):
    centres = list(centres)
    uncovered = numpy.ones(len(points), dtype=bool)
    for centre in centres:
        uncovered &= manhattan(points, centre) > reach
    while uncovered.any():
        counts = counter.counts(uncovered)
        centre = candidates[int(numpy.argmax(counts))]
        reached = manhattan(points, centre) <= reach
        if not (reached & uncovered).any():
            centre = nearest_candidate(candidates, points[int(numpy.nonzero(uncovered)[0][0])])
            reached = manhattan(points, centre) <= reach
            if not (reached & uncovered).any():
                sys.exit("FAIL a register lies out of reach of every free site")
        centres.append(centre)
        uncovered &= ~reached
    return centres


# Set centres on a diagonal lattice of diamonds
# Diamonds of one reach tile the plane when their centres lie on rows one
# reach apart, two reaches apart along a row, every other row shifted by one
# reach. Points that serve no register are dropped and the rest move to the
# nearest free site.
def lattice(points, candidates, reach, phase_x, phase_y):
    low = points.min(axis=0) - reach
    high = points.max(axis=0) + reach
    centres = []
    row = 0
    y = low[1] + phase_y
    while y <= high[1]:
        x = low[0] + phase_x + (reach if row % 2 else 0)
        while x <= high[0]:
            if (manhattan(points, (x, y)) <= reach).any():
                centres.append(nearest_candidate(candidates, (x, y)))
            x += 2 * reach
        y += reach
        row += 1
    return centres


# Split clusters over capacity and drop those that others can stand for
# A cluster serves at most its capacity, so the busiest cluster gets a second
# centre between it and its farthest register until none is over: dense areas
# thus get clusters closer together. Centres are then dropped, the least
# busy first, while every register stays within reach and no cluster goes
# over capacity.
def owners(points, centres):
    return numpy.argmin(numpy.array([manhattan(points, centre) for centre in centres]), axis=0)


def fits(points, centres, reach, capacity):
    distances = numpy.array([manhattan(points, centre) for centre in centres])
    served = numpy.bincount(distances.argmin(axis=0), minlength=len(centres))
    return distances.min(axis=0).max() <= reach and served.max() <= capacity


def balance(points, centres, candidates, reach, capacity, least):
    centres = list(centres)
    owner = owners(points, centres)
    served = numpy.bincount(owner, minlength=len(centres))
    while served.max() > capacity or len(centres) < least:
        busiest = int(served.argmax())
        members = points[owner == busiest]
        far = members[int(numpy.argmax(manhattan(members, centres[busiest])))]
        centres.append(nearest_candidate(candidates, (far + centres[busiest]) / 2))
        owner = owners(points, centres)
        served = numpy.bincount(owner, minlength=len(centres))
    dropped = True
    while dropped and len(centres) > least:
        dropped = False
        served = numpy.bincount(owners(points, centres), minlength=len(centres))
        for index in numpy.argsort(served, kind="stable"):
            trial = centres[:index] + centres[index + 1:]
            if fits(points, trial, reach, capacity):
                centres = trial
                dropped = True
                break
    return centres


# Choose cluster centres over the registers
# Every lattice phase and a cover from no centre at all are tried, each split
# and thinned as above, and the plan with the fewest centres wins.
def plan_clusters(registers, candidates, reach, capacity, least, pitch):
    points = numpy.array([(x, y) for x, y, _, _ in registers], dtype=float)
    counter = WindowCounter(points, candidates, reach, pitch)
    starts = [[]]
    steps = 4
    for step_x in range(steps):
        for step_y in range(steps):
            starts.append(lattice(points, candidates, reach, 2 * reach * step_x / steps, reach * step_y / steps))
    best = None
    fewest_cover = None
    for start in starts:
        centres = cover(points, start, candidates, counter, reach)
        fewest_cover = len(centres) if fewest_cover is None else min(fewest_cover, len(centres))
        centres = balance(points, centres, candidates, reach, capacity, least)
        if best is None or len(centres) < len(best):
            best = centres
    centres = best
    print(f"spare plan: {fewest_cover} clusters reach every register, {len(centres)} after capacity and thinning")
    served = numpy.bincount(owners(points, centres), minlength=len(centres))
    return [(float(centre[0]), float(centre[1]), int(count)) for centre, count in zip(centres, served)]


# Mark the sites that placed cells and keep-outs take
def site_map(layout):
    rows = sorted(layout["rows"], key=lambda row: (row[1], row[0]))
    occupied = [numpy.zeros(row[2], dtype=bool) for row in rows]
    for _, (x_low, y_low, x_high, y_high) in layout["blocked"]:
        for index, (x, y, sites, site_width, height, _) in enumerate(rows):
            if y_high <= y or y_low >= y + height:
                continue
            first = max(0, (x_low - x) // site_width)
            last = min(sites, -(-(x_high - x) // site_width))
            if last > first:
                occupied[index][first:last] = True
    return rows, occupied


# Clock domain of the registers nearest a cluster
# The domain that most of them share wins, and a tie goes to the domain whose
# registers lie nearer in sum.
def cluster_domain(registers, points, middle, count):
    known = [index for index, register in enumerate(registers) if register[3]]
    if not known:
        return None, 0
    distances = manhattan(points[known], middle)
    nearest = numpy.argsort(distances, kind="stable")[:count]
    votes = {}
    for index in nearest:
        domain = registers[known[index]][3]
        number, total = votes.get(domain, (0, 0.0))
        votes[domain] = (number + 1, total + distances[index])
    domain = min(votes, key=lambda name: (-votes[name][0], votes[name][1]))
    return domain, votes[domain][0]


# Put each cell of a cluster in the free run of sites nearest the centre
def place_cluster(centre, cells, rows, occupied, window):
    placed = []
    row_ys = numpy.array([row[1] + row[4] / 2 for row in rows])
    for name, master, width in cells:
        best = None
        for index in numpy.argsort(numpy.abs(row_ys - centre[1]), kind="stable"):
            x, y, sites, site_width, height, orient = rows[index]
            row_gap = abs(row_ys[index] - centre[1])
            if best is not None and row_gap >= best[0]:
                break
            if row_gap > window:
                break
            need = -(-width // site_width)
            free = ~occupied[index]
            if free.sum() < need:
                continue
            # Runs of free sites that hold the cell
            runs = numpy.convolve(free.astype(int), numpy.ones(need, dtype=int), mode="valid") == need
            starts = numpy.nonzero(runs)[0]
            if len(starts) == 0:
                continue
            centres = x + starts * site_width + width / 2
            pick = int(numpy.argmin(numpy.abs(centres - centre[0])))
            cost = row_gap + abs(centres[pick] - centre[0])
            if best is None or cost < best[0]:
                best = (cost, index, int(starts[pick]), need)
        if best is None:
            return None
        _, index, start, need = best
        occupied[index][start:start + need] = True
        x, y, sites, site_width, height, orient = rows[index]
        placed.append((name, master, x + start * site_width, y, orient))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="records written by the placement stage")
    parser.add_argument("plan", help="cluster and cell placements to write")
    parser.add_argument("--reach", type=float, required=True, help="planning reach in um, Manhattan")
    parser.add_argument("--capacity", type=int, required=True, help="registers a cluster serves at most")
    parser.add_argument("--least", type=int, required=True, help="clusters the plan needs at least")
    parser.add_argument("--rule", type=float, required=True, help="reach in um that every register must have")
    parser.add_argument("--pitch", type=float, default=10.0, help="candidate grid in um")
    parser.add_argument("--window", type=float, default=60.0, help="how far a cell may land from its centre, in um")
    parser.add_argument("--domain-registers", type=int, default=16,
                        help="registers nearest a cluster that choose its flop's clock domain")
    arguments = parser.parse_args()

    layout = read_layout(arguments.layout)
    dbu = layout["dbu"]
    print(f"spare plan: {len(layout['registers'])} registers, {len(layout['rows'])} rows, "
          f"{len(layout['blocked'])} placed cells and keep-outs")
    rows, occupied = site_map(layout)

    # Candidate centres on free rows
    pitch = arguments.pitch * dbu
    candidates = []
    for index, (x, y, sites, site_width, height, _) in enumerate(rows):
        if index % max(1, int(round(pitch / height))):
            continue
        free = ~occupied[index]
        step = max(1, int(pitch // site_width))
        for site in range(0, sites, step):
            if free[site]:
                candidates.append((x + site * site_width, y + height / 2))
    candidates = numpy.array(candidates, dtype=float) / dbu
    if len(candidates) == 0:
        sys.exit("FAIL no free site for a cluster centre")
    registers = [(x / dbu, y / dbu, name, domain) for x, y, name, domain in layout["registers"]]
    clusters = plan_clusters(registers, candidates, arguments.reach, arguments.capacity, arguments.least,
                             arguments.pitch / 2)
    print(f"spare plan: {len(clusters)} clusters for {len(registers)} registers, "
          f"serving {min(c[2] for c in clusters)} to {max(c[2] for c in clusters)} registers each")
    if len(clusters) < arguments.least:
        sys.exit(f"FAIL {len(clusters)} clusters, the plan needs {arguments.least} at least")

    # Place each cluster's cells, widest first
    # A cluster lies at the middle of its cells' bounding box. A register that
    # the cells as placed leave out of reach gets one more cluster at the free
    # site nearest to it.
    cells = sorted(layout["cells"], key=lambda cell: -cell[2])
    widths = {name: width for name, _, width in cells}
    height = rows[0][4]
    reg_points = numpy.array([(x, y) for x, y, _, _ in registers])
    placements = []
    farthest = []
    middles = []
    while True:
        for number in range(len(placements), len(clusters)):
            x, y, served = clusters[number]
            placed = place_cluster((x * dbu, y * dbu), cells, rows, occupied, arguments.window * dbu)
            if placed is None:
                sys.exit(f"FAIL cluster {number:02d} at ({x:.1f}, {y:.1f}) um finds no free sites within "
                         f"{arguments.window} um")
            lows = [(cell_x, cell_y) for _, _, cell_x, cell_y, _ in placed]
            highs = [(cell_x + widths[name], cell_y + height) for name, _, cell_x, cell_y, _ in placed]
            middle = ((min(low[0] for low in lows) + max(high[0] for high in highs)) / 2 / dbu,
                      (min(low[1] for low in lows) + max(high[1] for high in highs)) / 2 / dbu)
            reach = manhattan(reg_points, middle)
            middles.append(middle)
            placements.append(placed)
            farthest.append(reach)
        reach = numpy.array(farthest).min(axis=0)
        worst = int(numpy.argmax(reach))
        if reach[worst] <= arguments.rule:
            break
        print(f"spare plan: {registers[worst][2]} is {reach[worst]:.1f} um from every cluster, adding one")
        centre = nearest_candidate(candidates, reg_points[worst])
        clusters.append((float(centre[0]), float(centre[1]), 0))

    # Write the plan
    owner = numpy.array(farthest).argmin(axis=0)
    served = numpy.bincount(owner, minlength=len(clusters))
    domains = {}
    with open(arguments.plan, "w") as output:
        for number, ((x, y, _), placed, middle) in enumerate(zip(clusters, placements, middles)):
            domain, votes = cluster_domain(registers, reg_points, middle, arguments.domain_registers)
            if domain is None:
                sys.exit("FAIL no register has a clock domain that a spare flop may join")
            domains[domain] = domains.get(domain, 0) + 1
            output.write(f"cluster {number:02d} {round(x * dbu)} {round(y * dbu)} {served[number]} {domain}\n")
            for name, master, cell_x, cell_y, orient in placed:
                output.write(f"cell {number:02d} {name} {master} {cell_x} {cell_y} {orient}\n")
            spread = max(abs(cx - x * dbu) + abs(cy - y * dbu) for _, _, cx, cy, _ in placed) / dbu
            print(f"spare plan: cluster {number:02d} at ({x:.1f}, {y:.1f}) um serves {served[number]} registers, "
                  f"cells within {spread:.1f} um, flop on {domain} ({votes} of the "
                  f"{arguments.domain_registers} nearest registers)")
    print(f"spare plan: {len(clusters)} clusters, every register within {reach[worst]:.1f} um of a "
          f"cluster, farthest {registers[worst][2]}")
    print("spare plan: flops by domain: " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))
    print(f"spare plan: wrote {arguments.plan}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Hold cells by the pins they delay

import argparse
import collections
import os
import re
import sys
import time

START = time.time()
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
DIODE = re.compile(r"^sg13g2_antenna")
SCAN_PIN = re.compile(r"^(SCD|scan_in\[\d+\]|scan_out\[\d+\])$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def progress(text):
    print(f"[{time.time() - START:6.1f} s] {text}", flush=True)


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the hold cells could not be classed)")
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            cannot_run(f"{path} is missing")
        progress(f"Reading {path}")
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = pin = None
    return directions


# Statements of one DEF section, each up to its semicolon
def statements(source, path, section):
    text = []
    for line in source:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if text:
                cannot_run(f"{path}: {section} ends inside a statement")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    cannot_run(f"{path}: no END {section}")


class Layout:

    def __init__(self, path, directions):
        if not os.path.isfile(path):
            cannot_run(f"{path} is missing")
        progress(f"Reading {path}")
        self.path = path
        self.masters = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        self.nets = {}
        counts = {}
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                    section, declared = words[0], int(words[1])
                    read = 0
                    for statement in statements(source, path, section):
                        read += 1
                        self.take(section, statement, path)
                    counts[section] = (declared, read)
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in counts:
                cannot_run(f"{path} has no {section} section")
            declared, read = counts[section]
            if declared != read:
                cannot_run(f"{path} declares {declared} {section.lower()} and holds {read}")
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                direction = self.direction(inst, pin, directions)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
                else:
                    cannot_run(f"{path}: pin {pin} of {inst} on {net} is {direction}")
        progress(f"{len(self.masters)} cells, {len(self.nets)} nets")

    def take(self, section, statement, path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            cannot_run(f"{path}: cannot read '{statement[:80]}'")
        if section == "COMPONENTS":
            self.masters[words[1]] = words[2]
        elif section == "PINS":
            found = re.search(r"\+ DIRECTION (\w+)", statement)
            if not found:
                cannot_run(f"{path}: pin {words[1]} has no direction")
            self.ports[words[1]] = found.group(1)
        else:
            head = statement.split(" + ")[0].rstrip(" ;")
            self.nets[words[1]] = CONNECTION.findall(head[len(words[0]) + len(words[1]) + 2:])

    def direction(self, inst, pin, directions):
        if inst == "PIN":
            port = self.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, f"a port of direction {port}")
        master = self.masters.get(inst)
        if master not in directions:
            return f"of master {master}, which no LEF holds"
        return directions[master].get(pin, "not in its LEF")

    def output_net(self, inst):
        return self.net_of.get((inst, "X"), self.net_of.get((inst, "Y")))

    # Pins at the end of a cell's fanout, through buffers, delay cells and inverters
    def ends(self, inst):
        found, stack, seen = [], [inst], {inst}
        while stack:
            net = self.output_net(stack.pop())
            if net is None:
                cannot_run(f"{self.path}: {inst} drives no net")
            for load, pin in self.loads[net]:
                if load != "PIN" and DIODE.match(self.masters[load]):
                    continue
                if load != "PIN" and REPEATER.match(self.masters[load]) and load not in seen:
                    seen.add(load)
                    stack.append(load)
                elif load not in seen:
                    found.append((load, pin))
        return found

    # Cell behind an input pin through repeaters, with the repeaters passed
    def source(self, inst, pin):
        passed = []
        net = self.net_of.get((inst, pin))
        for _ in range(1000):
            if net is None or net not in self.driver:
                return None, passed
            driver, out = self.driver[net]
            if driver == "PIN" or not REPEATER.match(self.masters[driver]):
                return (driver, out), passed
            passed.append(driver)
            net = self.net_of.get((driver, "A"))
        cannot_run(f"{self.path}: no end to the repeaters behind {inst}/{pin}")

    # The leaf buffer, the nearest clock gate and the nearest tap behind a clock pin
    def clock_branch(self, inst, tap_prefix):
        leaf = gate = tap = None
        net = self.net_of.get((inst, "CLK"))
        for _ in range(1000):
            if net is None or net not in self.driver or self.driver[net][0] == "PIN":
                return leaf, gate, tap
            driver = self.driver[net][0]
            leaf = leaf or driver
            if CLOCK_GATE.match(self.masters[driver]):
                gate = gate or driver
                net = self.net_of.get((driver, "CLK"))
            else:
                if driver.startswith(tap_prefix):
                    tap = tap or driver
                net = self.net_of.get((driver, "A"))
        cannot_run(f"{self.path}: no end to the clock tree behind {inst}")


def end_class(layout, inst, pin):
    if SCAN_PIN.match(pin):
        return "scan"
    if inst == "PIN":
        return "port"
    master = layout.masters[inst]
    if pin == "D":
        return "D"
    if master.startswith("RM_"):
        return "SRAM"
    return "other" if master.startswith("sg13g2_") else "partition"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEF files")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stage DEF files in flow order; a hold cell counts to the first that holds it")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold cells")
    parser.add_argument("--tap-prefix", default="clock_tap", help="name prefix of the clock tree's taps")
    parser.add_argument("--report", required=True)
    parser.add_argument("final", help="DEF of the final layout")
    options = parser.parse_args()

    directions = read_lef_directions(options.lef)
    final = Layout(options.final, directions)
    holds = sorted(name for name in final.masters if name.startswith(options.prefix))

    # Stage of each hold cell
    stage_of = {}
    stages = []
    for entry in options.stage:
        if "=" not in entry:
            cannot_run(f"--stage {entry} is not NAME=DEF")
        name, path = entry.split("=", 1)
        stages.append(name)
        layout = Layout(path, directions)
        for cell in layout.masters:
            if cell.startswith(options.prefix):
                stage_of.setdefault(cell, name)
    stages.append("final")
    for cell in holds:
        stage_of.setdefault(cell, "final")

    # Class of each hold cell by the pins at its ends
    progress(f"Classing {len(holds)} hold cells")
    table = collections.Counter()
    functional = collections.Counter()
    for cell in holds:
        classes = {end_class(final, *end) for end in final.ends(cell)}
        if not classes:
            cannot_run(f"{cell} reaches no pin")
        kind = "scan" if classes == {"scan"} else "functional" if "scan" not in classes else "both"
        cell_type = "delay cell" if DELAY_CELL.match(final.masters[cell]) else "buffer"
        table[(stage_of[cell], kind, cell_type)] += 1
        if kind == "functional":
            functional[", ".join(sorted(classes))] += 1

    # Scan links, each from the flop or port behind an SCD pin
    progress("Tracing scan links")
    flops = [cell for cell in final.masters if (cell, "SCD") in final.net_of]
    branch = {}
    links = collections.Counter()
    link_holds = collections.Counter()
    for flop in flops:
        behind, passed = final.source(flop, "SCD")
        held = sum(1 for cell in passed if cell.startswith(options.prefix))
        if behind is None:
            cannot_run(f"nothing drives the SCD pin of {flop}")
        if behind[0] == "PIN" or (behind[0], "SCD") not in final.net_of:
            key = "from a port or other cell"
        else:
            for cell in (flop, behind[0]):
                if cell not in branch:
                    branch[cell] = final.clock_branch(cell, options.tap_prefix)
            (leaf_a, gate_a, tap_a), (leaf_b, gate_b, tap_b) = branch[behind[0]], branch[flop]
            if leaf_a == leaf_b:
                key = "same leaf buffer"
            elif (gate_a or tap_a) == (gate_b or tap_b):
                key = "other leaf, same gate or tap"
            else:
                key = "other gate or tap"
        links[key] += 1
        link_holds[key] += held

    # Report
    lines = [f"Hold cells of {options.final} by the pins they delay", "",
             "A hold cell is classed by the pins at the end of its fanout through buffers, delay cells",
             "and inverters: scan (SCD, a partition's scan_in or a scan_out port alone), functional",
             "(no scan pin) or both. A scan link joins the cell behind an SCD pin to its flop.", ""]
    header = f"{'stage':<10} {'class':<11} {'buffers':>8} {'delay cells':>12} {'total':>7}"
    lines += [header, "-" * len(header)]
    totals = collections.Counter()
    for stage in stages:
        for kind in ("scan", "functional", "both"):
            buffers = table[(stage, kind, "buffer")]
            delays = table[(stage, kind, "delay cell")]
            totals[kind] += buffers + delays
            totals["buffer"] += buffers
            totals["delay cell"] += delays
            if buffers or delays:
                lines.append(f"{stage:<10} {kind:<11} {buffers:>8} {delays:>12} {buffers + delays:>7}")
    lines.append(f"{'all':<10} {'':<11} {totals['buffer']:>8} {totals['delay cell']:>12} {len(holds):>7}")
    lines.append("")
    lines.append(f"By class: scan {totals['scan']}, functional {totals['functional']}, both {totals['both']}")
    lines.append("Functional ends: " + "; ".join(f"{key} {value}" for key, value in functional.most_common()))
    lines.append("")
    lines.append(f"Scan links: {sum(links.values())}, and the hold cells on them")
    for key in ("same leaf buffer", "other leaf, same gate or tap", "other gate or tap", "from a port or other cell"):
        lines.append(f"  {key:<32} {links[key]:>6} links {link_holds[key]:>6} hold cells")
    lines.append("")
    lines.append("RESULT PASS")
    print("\n".join(lines))
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

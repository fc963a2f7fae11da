#!/usr/bin/env python3
# Liberty arcs of a level against its routed port timing

import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
import liberty  # noqa: E402

GROUPS = [(f"rx{lane}_data, rx{lane}_k", rf"rx{lane}_(data|k)\[\d+\]$") for lane in range(4)] + [
    ("egress_data", r"egress_data\[\d+\]$"),
    ("egress_valid", r"egress_valid$"),
    ("egress_ready", r"egress_ready$"),
    ("egress_start, egress_end, egress_bytes, egress_error", r"egress_(start|end|error|bytes\[\d+\])$"),
    ("reg_req, reg_write, reg_addr, reg_wdata", r"reg_(req|write|addr\[\d+\]|wdata\[\d+\])$"),
    ("reg_ack, reg_rdata", r"reg_(ack|rdata\[\d+\])$"),
    ("scan_in", r"scan_in\[\d+\]$"),
    ("scan_out", r"scan_out\[\d+\]$"),
    ("scan_en", r"scan_en$"),
    ("test_mode", r"test_mode$"),
    ("rst_core_n, rst_reg_n, rst_rxN_n", r"rst_\w+_n$"),
]

CHECKS = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
}


def group_of(port):
    for label, pattern in GROUPS:
        if re.match(pattern, port):
            return label
    return None


def numbers(text):
    return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else "scalar", {})
        self.variables = [template.get(f"variable_{index}") for index in (1, 2) if template.get(f"variable_{index}")]
        self.indices = []
        for index in (1, 2)[: len(self.variables)]:
            source = group.attributes.get(f"index_{index}") or template.get(f"index_{index}")
            self.indices.append(numbers(source[0]))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def value(self, point):
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Interpolate linearly, and extrapolate beyond the ends as the timer does
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_liberty(path):
    with open(path) as handle:
        root = liberty.parse(handle.read())
    library = root.find("library")[0]
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.names[0]] = dict(template.attributes)
    cell = library.find("cell")[0]
    pins = {}
    for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        arcs = []
        for timing in pin.find("timing"):
            tables = {child.kind: Table(child, templates) for child in timing.children}
            arcs.append({
                "related": timing.attributes.get("related_pin", ""),
                "type": timing.attributes.get("timing_type", ""),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        pins[pin.names[0]] = {"attributes": pin.attributes, "arcs": arcs}
    return cell.names[0], pins


def read_figures(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="port figures of the routed design")
    parser.add_argument("--model", required=True, help="port figures of the Liberty in a wrapper")
    parser.add_argument("--plain", required=True, help="the same without derates")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-ps", type=float, default=10.0, help="optimism allowed to a group")
    parser.add_argument("--max-period", action="append", default=[], metavar="CLOCK=NS",
                        help="longest minimum period that the Liberty may give a clock pin")
    options = parser.parse_args()
    limit = options.limit_ps / 1000.0

    print(f"Reading {options.liberty}")
    cell, pins = read_liberty(options.liberty)
    routed = read_figures(options.routed)
    model, plain = [{(item["port"], item["clock"], item["edge"], item["check"]): float(item["figure_ns"])
                     for item in read_figures(path)} for path in (options.model, options.plain)]
    print(f"Comparing {len(routed)} routed port figures with the same figures timed from {cell}'s Liberty")

    # Pair every routed figure with the Liberty's
    rows = {}
    compared = set()
    failures = []
    for item in routed:
        port, clock, edge, check = item["port"], item["clock"], item["edge"], item["check"]
        group = group_of(port)
        if group is None:
            failures.append(f"FAIL {port}: in no port group")
            continue
        figure = float(item["figure_ns"])
        value = model.get((port, clock, edge, check))
        if value is None:
            margin = None
            failures.append(f"FAIL {port} {CHECKS[check]} {edge} against {clock}: no arc in the Liberty")
        else:
            compared.add((port, clock, check))
            margin = figure - value if check == "clock_to_output_min" else value - figure
        key = (group, clock, check)
        entry = rows.setdefault(key, {"ports": set(), "liberty": None, "routed": None, "margin": None,
                                      "at": "", "uncertainty": float(item["uncertainty_ns"]), "missing": 0,
                                      "plain": None})
        entry["ports"].add(port)
        worse = min if check == "clock_to_output_min" else max
        entry["routed"] = figure if entry["routed"] is None else worse(entry["routed"], figure)
        if value is None:
            entry["missing"] += 1
            continue
        entry["liberty"] = value if entry["liberty"] is None else worse(entry["liberty"], value)
        bare = plain.get((port, clock, edge, check))
        if bare is not None:
            bare_margin = figure - bare if check == "clock_to_output_min" else bare - figure
            entry["plain"] = bare_margin if entry["plain"] is None else min(entry["plain"], bare_margin)
        if entry["margin"] is None or margin < entry["margin"]:
            entry["margin"] = margin
            entry["at"] = f"{port} {edge}"

    # Judge each group
    order = {label: index for index, (label, _) in enumerate(GROUPS)}
    table = []
    for key in sorted(rows, key=lambda key: (order[key[0]], key[1], list(CHECKS).index(key[2]))):
        group, clock, check = key
        entry = rows[key]
        verdict = "PASS"
        if entry["missing"] or entry["margin"] is None or entry["margin"] < -limit:
            verdict = "FAIL"
            if entry["margin"] is not None and entry["margin"] < -limit:
                failures.append(f"FAIL {group} {CHECKS[check]} against {clock}: the Liberty is optimistic by "
                                f"{-entry['margin'] * 1000:.1f} ps at {entry['at']}")
        table.append([group, len(entry["ports"]), clock, CHECKS[check],
                      "-" if entry["liberty"] is None else f"{entry['liberty']:.3f}",
                      f"{entry['routed']:.3f}",
                      f"{entry['uncertainty']:.3f}" if check in ("setup", "hold") else "-",
                      "-" if entry["margin"] is None else f"{entry['margin'] * 1000:+.1f}",
                      entry["at"], verdict,
                      "-" if entry["plain"] is None else f"{entry['plain'] * 1000:+.1f}"])

    # Arcs of the Liberty with no routed figure beside them
    kinds = {"setup_rising": ["setup"], "hold_rising": ["hold"],
             "rising_edge": ["clock_to_output_max", "clock_to_output_min"]}
    unpaired = {}
    for port, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] not in kinds or not arc["related"]:
                continue
            if any((port, arc["related"], kind) in compared for kind in kinds[arc["type"]]):
                continue
            group = group_of(port) or port
            unpaired.setdefault((group, arc["type"]), set()).add(arc["related"])
    routed_ports = {item["port"] for item in routed}
    untimed = []
    for port, pin in sorted(pins.items()):
        if pin["attributes"].get("clock") == "true" or port in routed_ports:
            continue
        if not any(arc["related"] and arc["type"] in ("setup_rising", "hold_rising", "rising_edge") for arc in pin["arcs"]):
            untimed.append(port)

    # Clock pins: load, insertion and period
    max_periods = {}
    for item in options.max_period:
        clock, _, period = item.partition("=")
        max_periods[clock] = float(period)
    clock_rows = []
    clock_slews = {item["clock"]: float(item["clock_slew_ns"]) for item in routed}
    for port, pin in sorted(pins.items()):
        if pin["attributes"].get("clock") != "true":
            continue
        figures = {}
        slew = clock_slews.get(port, 0.0)
        for arc in pin["arcs"]:
            rising = arc["tables"].get("cell_rise") or arc["tables"].get("rise_constraint")
            if rising is not None:
                figures[arc["type"]] = rising.value({"input_net_transition": slew, "related_pin_transition": slew})
        if port in max_periods:
            if "minimum_period" not in figures:
                failures.append(f"FAIL {port}: no minimum period in the Liberty")
            elif figures["minimum_period"] > max_periods[port] + 1e-6:
                failures.append(f"FAIL {port}: minimum period {figures['minimum_period']:.3f} ns, "
                                f"longer than the clock's {max_periods[port]:g} ns")
        clock_rows.append([port, pin["attributes"].get("capacitance", "-")] +
                          [f"{figures[kind]:.3f}" if kind in figures else "-"
                           for kind in ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period")])

    # Write the report
    heads = ["ports", "count", "clock", "check", "Liberty (ns)", "routed (ns)", "uncertainty (ns)",
             "Liberty - routed (ps)", "tightest at", "result", "without derates (ps)"]
    widths = [max(len(str(row[index])) for row in table + [heads]) for index in range(len(heads))]
    lines = [f"Liberty {os.path.basename(options.liberty)} against the routed {cell}",
             "",
             "Both figures are timed at the same corner, with the constraints' clocks, input drivers, output",
             "loads and derates. The routed figure comes from the routed design with its parasitics, and the",
             "Liberty figure from the Liberty cell alone in a wrapper, as a chip's timing run would read it.",
             "Each is taken against the clock's arrival at its own port and without the clocks' uncertainty,",
             "which the Liberty leaves to the chip's constraints (the uncertainty column gives what the routed",
             "run used). Setup and hold say how long before and after the edge at the clock port an input",
             "must be steady. Each row gives the group's worst port, and Liberty - routed the tightest port,",
             f"negative where the Liberty is optimistic. A group fails below -{options.limit_ps:g} ps, or where a port",
             "has no arc. The last column gives Liberty - routed for a chip run without derates: the Liberty's",
             "delay arcs are written without derates and take the chip's, while its setup and hold arcs hold",
             "the level's own.",
             "",
             "  ".join(head.ljust(width) for head, width in zip(heads, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in table]
    lines += ["", "Liberty arcs without a routed clock check beside them:"]
    reasons = {
        "scan_en": "crossings into the other clocks, bounded by set_max_delay in the constraints",
        "rst_core_n, rst_reg_n, rst_rxN_n": "reset release, bounded by set_max_delay from the pin in func",
    }
    for (group, kind), clocks in sorted(unpaired.items()):
        reason = reasons.get(group, "no routed clock check")
        lines.append(f"  {group}: {kind} against {', '.join(sorted(clocks))} ({reason})")
    if untimed:
        lines.append("")
        lines.append("Ports with no arc and no routed check: " + ", ".join(untimed))
    clock_heads = ["clock pin", "capacitance (pF)", "insertion min (ns)", "insertion max (ns)",
                   "high pulse min (ns)", "period min (ns)"]
    clock_widths = [max(len(str(row[index])) for row in clock_rows + [clock_heads]) for index in range(len(clock_heads))]
    lines += ["", "Clock pins of the Liberty, read at the clock port's slew in the routed run and without derates.",
              "Insertion runs from the pin to the registers, those inside the partitions included.", ""]
    lines.append("  ".join(head.ljust(width) for head, width in zip(clock_heads, clock_widths)))
    lines.append("  ".join("-" * width for width in clock_widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, clock_widths)) for row in clock_rows]
    result = "FAIL" if failures else "PASS"
    lines += ["", f"RESULT {result}" + (f" ({len(failures)} failures)" if failures else "")]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for failure in failures[:40]:
        print(failure)
    print("\n".join(lines))
    print(f"Wrote {options.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

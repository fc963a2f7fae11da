#!/usr/bin/env python3
# Scan chains of the hand-off top against the base top

import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
import liberty  # noqa: E402
import prepare  # noqa: E402

START = time.time()


def progress(text):
    print(f"[{time.time() - START:6.1f} s] {text}", flush=True)


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the chains could not be traced)")
    sys.exit(1)


# Every chain of one set of netlists, with the flops that each holds at its own level
class Chains:

    def __init__(self, paths, top, cells):
        self.modules = {}
        for path in paths:
            if not os.path.isfile(path):
                cannot_run(f"{path} is missing")
            progress(f"Reading {path}")
            self.modules.update(prepare.read_netlist(path))
        if top not in self.modules:
            cannot_run(f"module {top} is not in {', '.join(paths)}")
        self.cells = cells
        self.designs = {}
        self.traced = {}
        self.problems = []
        self.top = top

    def design(self, module):
        if module not in self.designs:
            self.designs[module] = prepare.Design(self.modules[module], self.cells, self.modules)
        return self.designs[module]

    # Walk one chain from its input port, as the shift check does, keeping the flop names
    def chain(self, module, index):
        if (module, index) in self.traced:
            return self.traced[(module, index)]
        design = self.design(module)
        net, flops, parts, inner, inverted = f"scan_in[{index}]", [], [], 0, False
        result = None
        for _ in range(1_000_000):
            sinks = design.scan_sinks(net)
            if len(sinks) != 1:
                self.problems.append(f"{module} chain {index}: scan_in[{index}] reaches {len(sinks)} scan inputs "
                                     f"after {len(flops) + inner} flops")
                break
            kind, name, detail, flipped = sinks[0]
            inverted = inverted != flipped
            if kind == "port":
                result = {"flops": flops, "parts": parts, "length": len(flops) + inner,
                          "output": name, "inverted": inverted}
                break
            if kind == "flop":
                flops.append(name)
                state = self.cells[detail].flops[0].names
                outputs = [(pin, function.replace(" ", "") != state[0])
                           for pin, function in self.cells[detail].outputs.items()
                           if function and function.replace(" ", "") in (state[0], state[1])]
                if len(outputs) != 1:
                    self.problems.append(f"{module} chain {index}: {name} has no single flop output")
                    break
                inverted = inverted != outputs[0][1]
                net = design.outputs.get((name, outputs[0][0]))
            else:
                block = design.kinds[name]
                block_index = int(re.search(r"\[(\d+)\]", detail).group(1))
                below = self.chain(block, block_index)
                if below is None:
                    self.problems.append(f"{module} chain {index}: {name} chain {block_index} can't be traced")
                    break
                inner += below["length"]
                inverted = inverted != below["inverted"]
                parts.append(f"{name} chain {block_index}")
                net = design.outputs.get((name, f"scan_out[{block_index}]"))
            if net is None:
                self.problems.append(f"{module} chain {index}: ends on an open output after {len(flops) + inner} flops")
                break
        self.traced[(module, index)] = result
        return result

    def all(self):
        top = self.modules[self.top]
        if "scan_in" not in top.widths:
            cannot_run(f"{self.top} has no scan_in port")
        high, low = top.widths["scan_in"] or (0, 0)
        return {index: self.chain(self.top, index) for index in range(min(high, low), max(high, low) + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty with the scan flops")
    parser.add_argument("--netlists", nargs="+", required=True, help="hand-off netlists, lower levels first")
    parser.add_argument("--base", nargs="+", required=True, help="netlists of the base top, lower levels first")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the top's spare cells")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    if not os.path.isfile(options.liberty):
        cannot_run(f"{options.liberty} is missing")
    progress(f"Reading {options.liberty}")
    cells = liberty.read_cells(options.liberty)
    progress("Tracing the hand-off chains")
    handoff = Chains(options.netlists, options.top, cells)
    chains = handoff.all()
    progress("Tracing the base chains")
    base = Chains(options.base, options.top, cells)
    base_chains = base.all()

    failures = [f"hand-off {problem}" for problem in handoff.problems] + [f"base {problem}" for problem in base.problems]
    rows = []
    added_spares = []
    for index, chain in sorted(chains.items()):
        before = base_chains.get(index)
        if chain is None:
            rows.append((index, "-", "-", before["length"] if before else "-", "-", "", ""))
            continue
        if chain["output"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends on {chain['output']}, not scan_out[{index}]")
        if chain["inverted"]:
            failures.append(f"chain {index} inverts its data")
        route = ", ".join(chain["parts"]) or options.top
        if before is None:
            rows.append((index, route, chain["length"], "-", "-", "", ""))
            continue

        # Name the flops that joined or left the top's part of the chain
        joined = [name for name in chain["flops"] if name not in set(before["flops"])]
        left = [name for name in before["flops"] if name not in set(chain["flops"])]
        change = chain["length"] - before["length"]
        spares = [name for name in joined if re.match(rf"{re.escape(options.spare_prefix)}_c\d+_", name)]
        added_spares += spares
        rows.append((index, route, chain["length"], before["length"], f"{change:+d}" if change else "0",
                     ", ".join(joined[:4]) + (f" and {len(joined) - 4} more" if len(joined) > 4 else ""),
                     ", ".join(left[:4]) + (f" and {len(left) - 4} more" if len(left) > 4 else "")))
        if left:
            failures.append(f"chain {index} lost {len(left)} flops of the base, such as {', '.join(left[:3])}")
        others = [name for name in joined if name not in spares]
        if others:
            failures.append(f"chain {index} gained {len(others)} flops that are no spare, such as {', '.join(others[:3])}")
        if chain["parts"] != before["parts"]:
            failures.append(f"chain {index} runs through {route}, the base through {', '.join(before['parts']) or options.top}")
    # Every spare flop sits in a chain from the base on, used or not
    spare = re.compile(rf"{re.escape(options.spare_prefix)}_c(\d+)_sdfrbpq_\d+$")
    tie = re.compile(rf"{re.escape(options.spare_prefix)}_c\d+_tie_\d+$")
    chained = {name: index for index, chain in chains.items() if chain for name in chain["flops"]}
    spare_flops = []
    used_flops = []
    for kind, name, connections in handoff.modules[options.top].instances:
        if not spare.match(name):
            continue
        spare_flops.append(name)
        data = connections.get("D", "").strip()
        used = not tie.match(data)
        if used:
            used_flops.append(name)
        if name not in chained:
            failures.append(f"spare flop {name} is in no chain" + (f" (used, D on {data})" if used else ""))
    spares_chained = sum(1 for name in spare_flops if name in chained)

    if len(base_chains) != len(chains):
        failures.append(f"{len(chains)} chains, the base has {len(base_chains)}")

    header = ("chain", "through", "flops", "base", "change", "joined", "left")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Scan chains of {options.top}", "",
             f"Hand-off netlists: {' '.join(options.netlists)}",
             f"Base netlists: {' '.join(options.base)}",
             "Each chain is traced from scan_in to scan_out through buffers, inverters and the lanes' chains.",
             "Joined and left name the flops of the top's own part of a chain.", "",
             "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    total = sum(chain["length"] for chain in chains.values() if chain)
    base_total = sum(chain["length"] for chain in base_chains.values() if chain)
    lines += ["", f"Flops in all chains: {total} ({total - base_total:+d} on the base), "
                  f"spare flops in chains: {spares_chained} of {len(spare_flops)}, joined: {len(added_spares)}, "
                  f"used: {len(used_flops)}"]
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

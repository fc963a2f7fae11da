# Scan shift set-up: chain lengths, cell models and testbench

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

CLOCKS = ("core_clk", "reg_clk", "rxclk", "rxclk0", "rxclk1", "rxclk2", "rxclk3")
HELD_HIGH = ("scan_en", "test_mode")
EXTRA_SHIFTS = 128


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the check could not run)")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def bits_of(expression, widths):
    # List the single-bit nets of a connection, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts, depth, current = [], 0, ""
        for character in expression[1:-1]:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        parts.append(current)
        return [bit for part in parts for bit in bits_of(part, widths)]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if constant:
        size, digits = int(constant.group(1)), constant.group(2)
        return [f"1'b{digit}" for digit in digits.rjust(size, digits[0] if digits[0] in "xXzZ" else "0")]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    selected = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if selected:
        name, high = selected.group(1), int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in widths and widths[expression] is not None:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    # Split at semicolons outside escaped names
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;?", text)
    for statement in statements:
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            match = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                match = re.match(r"module\s+(\S+)\s*$", statement)
            module = Module(match.group(1))
            if match.lastindex and match.lastindex > 1:
                module.ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            for name in re.findall(IDENTIFIER, match.group(4)):
                name = name.strip()
                if head != "wire":
                    module.directions[name] = head
                module.widths[name] = width
        elif head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            left = bits_of(match.group(1), module.widths)
            right = bits_of(match.group(2), module.widths)
            module.assigns += list(zip(left, right))
        elif module is not None:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                cannot_run(f"{path}: statement not understood: {statement[:80]}")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                connections[pin] = net.strip()
            module.instances.append((match.group(1), match.group(2), connections))
    return modules


class Design:
    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        for kind, name, connections in module.instances:
            for pin, net in connections.items():
                for pin_bit, net_bit in self.pin_bits(kind, pin, net):
                    if self.is_output(kind, pin):
                        self.outputs[(name, pin_bit)] = net_bit
                    else:
                        self.loads.setdefault(net_bit, []).append((kind, name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, "A"))
        self.kinds = {name: kind for kind, name, connections in module.instances}

    def pin_bits(self, kind, pin, net):
        nets = bits_of(net, self.module.widths)
        if kind in self.modules:
            width = self.modules[kind].widths.get(pin)
            if width is not None:
                high, low = width
                step = -1 if high >= low else 1
                names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                return list(zip(names, nets))
        return [(pin, nets[0])] if nets else []

    def is_output(self, kind, pin):
        if kind in self.cells:
            return pin in self.cells[kind].outputs
        if kind in self.modules:
            return self.modules[kind].directions.get(pin) == "output"
        return False

    def scan_sinks(self, net):
        # Follow buffers and inverters from a net to the scan inputs that it reaches
        found, seen, queue = [], set(), [(net, False)]
        while queue:
            current, inverted = queue.pop()
            if (current, inverted) in seen or current is None:
                continue
            seen.add((current, inverted))
            if re.fullmatch(r"scan_out\[\d+\]", current) and self.module.directions.get("scan_out") == "output":
                found.append(("port", current, None, inverted))
            for kind, name, pin in self.loads.get(current, []):
                if kind == "assign":
                    queue.append((name, inverted))
                elif kind in self.cells:
                    cell = self.cells[kind]
                    follower = cell.follower()
                    if pin in cell.scan_data:
                        found.append(("flop", name, kind, inverted))
                    elif follower and follower[0] == pin:
                        queue.append((self.outputs.get((name, list(cell.outputs)[0])), inverted != follower[1]))
                elif kind in self.modules and pin.startswith("scan_in["):
                    found.append(("block", name, pin, inverted))
        return found

    def trace(self, scan_in, chain_of):
        # Walk one chain from its input port to an output port
        net, length, parts, inverted = scan_in, 0, [], False
        for _ in range(1_000_000):
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                return None, f"{scan_in} reaches {len(sinks)} scan inputs after {length} flops"
            kind, name, detail, flipped = sinks[0]
            inverted = inverted != flipped
            if kind == "port":
                return (length, name, parts, inverted), None
            if kind == "flop":
                length += 1
                state = self.cells[detail].flops[0].names
                output = [(pin, function.replace(" ", "") != state[0])
                          for pin, function in self.cells[detail].outputs.items()
                          if function and function.replace(" ", "") in (state[0], state[1])]
                if len(output) != 1:
                    return None, f"{name} has no single flop output"
                inverted = inverted != output[0][1]
                net = self.outputs.get((name, output[0][0]))
            else:
                block = self.kinds[name]
                index = int(re.search(r"\[(\d+)\]", detail).group(1))
                inner, inner_inverted = chain_of(block, index)
                length += inner
                inverted = inverted != inner_inverted
                parts.append(f"{name} chain {index} ({inner})")
                net = self.outputs.get((name, f"scan_out[{index}]"))
            if net is None:
                return None, f"{scan_in} ends on an unconnected output after {length} flops"
        return None, f"{scan_in} does not end"


def testbench(module, chains):
    # Write a bench that shifts a random pattern through every chain at once
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    width = len(chains)
    longest = max(length for length, output, inverted in chains.values())
    lines.append(f"  localparam CHAINS = {width};")
    lines.append(f"  localparam SHIFTS = {longest + EXTRA_SHIFTS};")
    lines.append("  reg clock = 1'b0;")
    lines.append("  reg [CHAINS-1:0] scan_data;")
    lines.append("  wire [CHAINS-1:0] scan_result;")
    lines.append("  integer length [0:CHAINS-1];")
    lines.append("  integer output_bit [0:CHAINS-1];")
    lines.append("  reg inversion [0:CHAINS-1];")
    lines.append("  reg history [0:CHAINS-1][0:SHIFTS-1];")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width_range = module.widths.get(port)
        size = 1 if width_range is None else abs(width_range[0] - width_range[1]) + 1
        if port == "scan_in":
            connections.append(f"    .{port}(scan_data)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_result)")
        elif direction == "output":
            lines.append(f"  wire [{size - 1}:0] unused_{port};")
            connections.append(f"    .{port}(unused_{port})")
        elif port in CLOCKS:
            connections.append(f"    .{port}(clock)")
        elif port in HELD_HIGH or port.startswith("rst_"):
            connections.append(f"    .{port}({size}'b{'1' * size})")
        else:
            connections.append(f"    .{port}({size}'b0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  integer chain, cycle, errors, seed;")
    lines.append("  initial begin")
    for chain, (length, output, inverted) in sorted(chains.items()):
        index = int(re.search(r"\[(\d+)\]", output).group(1))
        lines.append(f"    length[{chain}] = {length}; output_bit[{chain}] = {index}; inversion[{chain}] = {int(inverted)};")
    lines.append("    errors = 0;")
    lines.append("    seed = 1;")
    lines.append("    scan_data = {CHAINS{1'b0}};")
    lines.append("    $display(\"scan shift: %0d chains, %0d shifts\", CHAINS, SHIFTS);")
    lines.append("    for (cycle = 0; cycle < SHIFTS; cycle = cycle + 1) begin")
    lines.append("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("        history[chain][cycle] = $random(seed);")
    lines.append("        scan_data[chain] = history[chain][cycle];")
    lines.append("      end")
    lines.append("      #20 clock = 1'b1;")
    lines.append("      #20 clock = 1'b0;")
    lines.append("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append(f"        if (cycle >= length[chain] - 1 && cycle >= SHIFTS - {EXTRA_SHIFTS}) begin")
    lines.append("          if (scan_result[output_bit[chain]] !== (history[chain][cycle - length[chain] + 1] ^ inversion[chain])) begin")
    lines.append("            if (errors < 20)")
    lines.append("              $display(\"FAIL chain %0d: shift %0d gave %b, expected %b\", chain, cycle + 1,")
    lines.append("                       scan_result[output_bit[chain]], history[chain][cycle - length[chain] + 1] ^ inversion[chain]);")
    lines.append("            errors = errors + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle % 500 == 0) $display(\"scan shift: %0d of %0d shifts\", cycle, SHIFTS);")
    lines.append("    end")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else begin")
    lines.append("      $display(\"SCAN SHIFT FAIL (%0d mismatches)\", errors);")
    lines.append("      $error(\"scan shift: %0d mismatches\", errors);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="prepare a scan shift simulation")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.liberty] + arguments.netlists + arguments.macro_models:
        if not os.path.isfile(path):
            cannot_run(f"{path} is missing")
    print(f"Reading {arguments.liberty}", flush=True)
    cells = liberty.read_cells(arguments.liberty)
    modules = {}
    for path in arguments.netlists:
        print(f"Reading {path}", flush=True)
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        cannot_run(f"module {arguments.top} is not in the netlists")

    # Trace every chain, lower levels on demand
    designs = {}
    traced = {}

    def chain_of(name, index):
        if (name, index) not in traced:
            design = designs.setdefault(name, Design(modules[name], cells, modules))
            result, problem = design.trace(f"scan_in[{index}]", chain_of)
            if problem:
                print(f"FAIL {name} chain {index}: {problem}")
                sys.exit(1)
            traced[(name, index)] = result
        return traced[(name, index)][0], traced[(name, index)][3]

    top = modules[arguments.top]
    if "scan_in" not in top.widths:
        cannot_run(f"{arguments.top} has no scan_in port")
    high, low = top.widths["scan_in"] or (0, 0)
    chains = {}
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'output':<13} through")
    for index in range(min(high, low), max(high, low) + 1):
        chain_of(arguments.top, index)
        length, output, parts, inverted = traced[(arguments.top, index)]
        if output != f"scan_out[{index}]":
            print(f"FAIL {arguments.top} chain {index}: scan_in[{index}] ends on {output}")
            sys.exit(1)
        chains[index] = (length, output, inverted)
        print(f"{index:>5}  {length:>6}  {'yes' if inverted else 'no':>8}  {output:<13} {', '.join(parts) or arguments.top}")

    # Write the cell models that the netlists use
    used = set()
    for module in modules.values():
        used.update(kind for kind, name, connections in module.instances if kind in cells)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(used):
            handle.write(cells[name].verilog() + "\n\n")
    with open(os.path.join(arguments.out, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(top, chains))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [os.path.join(arguments.out, "cells.v")] + arguments.macro_models + arguments.netlists:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(arguments.out, "scan_shift_tb.v")) + "\n")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for index, (length, output, inverted) in sorted(chains.items()):
            handle.write(f"{index} {length} {int(inverted)}\n")
    print(f"Wrote {len(used)} cell models, the testbench and the file list to {arguments.out}")


if __name__ == "__main__":
    main()

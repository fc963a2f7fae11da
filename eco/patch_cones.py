# Functional patch between a routed netlist and a new synthesis

import argparse
import hashlib
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "scan_shift"))
import liberty  # noqa: E402
from prepare import bits_of, read_netlist  # noqa: E402


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_name(instance):
    # Synthesis appends the register kind after a dollar sign
    return instance.split("$", 1)[0]


def read_lef_pins(paths):
    # Macro pins, bit by bit, with their directions
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


class Library:
    def __init__(self, liberty_path, lef_paths):
        self.cells = liberty.read_cells(liberty_path)
        self.macros = read_lef_pins(lef_paths)
        self.functions = {}

    def pin_bits(self, kind, pin, net, widths):
        nets = bits_of(net, widths)
        if kind in self.macros:
            bits = sorted((name for name in self.macros[kind] if re.fullmatch(re.escape(pin) + r"\[\d+\]", name)),
                          key=lambda name: -int(name.rsplit("[", 1)[1][:-1]))
            if bits:
                if len(bits) != len(nets):
                    fail(f"{kind}.{pin} has {len(bits)} bits but is given {len(nets)} nets")
                return list(zip(bits, nets))
        return [(pin, nets[0])] if nets else []

    def direction(self, kind, pin):
        if kind in self.cells:
            cell = self.cells[kind]
            if pin in cell.outputs:
                return "output"
            if pin in cell.inputs:
                return "input"
            return None
        if kind in self.macros:
            return self.macros[kind].get(pin)
        fail(f"cell {kind} is neither in the Liberty nor in a LEF")

    def kind_of(self, kind):
        if kind in self.macros and kind not in self.cells:
            return "macro"
        cell = self.cells[kind]
        if cell.flops:
            return "flop"
        if cell.latches or cell.gating:
            return "state"
        return "logic"

    def clock_pins(self, kind):
        # Pins that clock or gate a state element, which are not compared
        cell = self.cells.get(kind)
        if cell is None:
            return set()
        names = set()
        for group in cell.flops:
            names |= set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", group.attributes.get("clocked_on", "")))
        for group in cell.latches:
            names |= set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", group.attributes.get("enable", "")))
        for pin in cell.group.find("pin"):
            if pin.attributes.get("clock_gate_clock_pin") == "true" or pin.attributes.get("clock") == "true":
                names.add(pin.names[0])
        return names

    def scan_pins(self, kind):
        cell = self.cells.get(kind)
        if cell is None:
            return set()
        return {pin.names[0] for pin in cell.group.find("pin")
                if pin.attributes.get("nextstate_type") in ("scan_in", "scan_enable")}

    def function(self, kind, output):
        # Python expression of an output over the pin values in v
        key = (kind, output)
        if key not in self.functions:
            cell = self.cells[kind]
            names = {pin: f"v[{pin!r}]" for pin in cell.inputs}
            for group in cell.flops + cell.latches:
                state, inverse = group.names
                names[state] = "v['@state']"
                names[inverse] = "(~v['@state'])"
            text = liberty.expression(cell.outputs[output], names)
            text = text.replace("1'b1", "(-1)").replace("1'b0", "0")
            self.functions[key] = compile(text, f"{kind}.{output}", "eval")
        return self.functions[key]


class Netlist:
    def __init__(self, path, library, held, pool=()):
        modules = read_netlist(path)
        if len(modules) != 1:
            fail(f"{path}: expected one module, found {len(modules)}")
        self.module = list(modules.values())[0]
        self.library = library
        self.held = held
        self.path = path
        self.instances = {}
        self.driver = {}
        self.loads = {}
        widths = self.module.widths
        self.pool = {}
        for kind, name, connections in self.module.instances:
            name = plain(name)

            # Set unused spare cells apart, since the new synthesis has none
            if any(name.startswith(prefix) for prefix in pool):
                self.pool[name] = kind
                continue

            pins = {}
            for pin, net in connections.items():
                for pin_bit, net_bit in library.pin_bits(kind, pin, net, widths):
                    net_bit = plain(net_bit)
                    direction = library.direction(kind, pin_bit)
                    pins[pin_bit] = net_bit
                    if direction == "output":
                        if net_bit in self.driver:
                            fail(f"{path}: net {net_bit} has two drivers")
                        self.driver[net_bit] = ("cell", name, pin_bit)
                    elif direction == "input":
                        self.loads.setdefault(net_bit, []).append((name, pin_bit))
            self.instances[name] = (kind, pins)
        for left, right in self.module.assigns:
            self.driver[plain(left)] = ("assign", plain(right), None)
        self.ports = {}
        for port, direction in self.module.directions.items():
            port = plain(port)
            width = self.module.widths.get(port)
            bits = [port] if width is None else [f"{port}[{index}]" for index in
                                                  range(min(width), max(width) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
        self.values = {}
        self.registers = {}
        for name, (kind, pins) in self.instances.items():
            if library.kind_of(kind) in ("flop", "state", "macro"):
                key = base_name(name)
                if key in self.registers:
                    fail(f"{path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name

    def value(self, net, leaf):
        # Signature of a net over every random vector, evaluated on demand
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01xXzZ])", current)
            driver = self.driver.get(current)
            if constant:
                self.values[current] = -1 if constant.group(1) == "1" else 0
            elif driver is None:
                self.values[current] = 0
            elif driver[0] == "port":
                held = self.held.get(re.sub(r"\[\d+\]$", "", current))
                self.values[current] = leaf(("port", current)) if held is None else (-1 if held else 0)
            elif driver[0] == "assign":
                if driver[1] not in self.values:
                    stack.append(driver[1])
                    continue
                self.values[current] = self.values[driver[1]]
            else:
                instance, output = driver[1], driver[2]
                kind, pins = self.instances[instance]
                family = self.library.kind_of(kind)
                if family == "macro" or (family == "state" and not self.library.cells[kind].latches):
                    self.values[current] = leaf(("pin", base_name(instance), output))
                else:
                    inputs = [pins.get(pin, "1'b0") for pin in self.library.cells[kind].inputs]
                    waiting = [pin_net for pin_net in inputs if pin_net not in self.values]
                    if family == "logic" and waiting:
                        stack.extend(waiting)
                        continue
                    bindings = {pin: self.values.get(pins.get(pin, "1'b0"), 0) for pin in self.library.cells[kind].inputs}
                    bindings["@state"] = leaf(("state", base_name(instance)))
                    self.values[current] = eval(self.library.function(kind, output), {}, {"v": bindings})
            stack.pop()
        return self.values[net]


def support(netlist, net, memo):
    # Registers, ports and macro pins that a net depends on, through logic
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or re.fullmatch(r"1'b.", current):
            memo[current] = frozenset()
        elif driver[0] == "port":
            memo[current] = frozenset([("port", current)])
        elif driver[0] == "assign":
            if driver[1] not in memo:
                stack.append(driver[1])
                continue
            memo[current] = memo[driver[1]]
        else:
            kind, pins = netlist.instances[driver[1]]
            if netlist.library.kind_of(kind) != "logic":
                memo[current] = frozenset([("register", base_name(driver[1]))])
            else:
                inputs = [pins[pin] for pin in netlist.library.cells[kind].inputs if pin in pins]
                waiting = [pin_net for pin_net in inputs if pin_net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = frozenset().union(*(memo[pin_net] for pin_net in inputs))
        stack.pop()
    return memo[net]


def cofactor(netlist, net, leaf, fixed):
    # Signature of a net with some register states held at 0 or 1
    saved = netlist.values
    netlist.values = {}
    try:
        return netlist.value(net, lambda key: fixed.get(key, leaf(key)))
    finally:
        netlist.values = saved


def and_forms(literals, make):
    # Cheapest true and inverted forms of an AND of literals, in nand2, nor2
    # and inv; make(kind, pins) adds a cell and returns its output reference
    if len(literals) == 1:
        positive, names = literals[0]
        plain_form = (0, lambda: ["layout"] + names)
        inverted = (1, lambda: make("sg13g2_inv_1", {"A": ["layout"] + names}))
        return {True: plain_form, False: inverted} if positive else {True: inverted, False: plain_form}
    best = {True: None, False: None}
    for index in range(len(literals)):
        rest = literals[:index] + literals[index + 1:]
        if index and len(literals) == 2:
            break
        left = and_forms([literals[index]], make)
        right = and_forms(rest, make)
        for polarity, kind, side in ((True, "sg13g2_nor2_1", False), (False, "sg13g2_nand2_1", True)):
            cost = left[side][0] + right[side][0] + 1
            if best[polarity] is None or cost < best[polarity][0]:
                best[polarity] = (cost, lambda kind=kind, side=side, left=left, right=right:
                                  make(kind, {"A": left[side][1](), "B": right[side][1]()}))
    for polarity in (True, False):
        other = best[not polarity]
        if other[0] + 1 < best[polarity][0]:
            best[polarity] = (other[0] + 1, lambda other=other: make("sg13g2_inv_1", {"A": other[1]()}))
    return best


def and_cost(literals):
    return and_forms(literals, None)[True][0]


# Spare-kind forms of cells that the spare mix lacks, each a list of
# (kind, pins), best first; a pin names an input of the original cell, an
# inner net (a word starting with a dot) or the output
BUFFER_FORMS = [
    [("sg13g2_buf_4", {"A": "A", "X": "X"})],
    [("sg13g2_inv_1", {"A": "A", "Y": ".n"}), ("sg13g2_inv_1", {"A": ".n", "Y": "X"})],
]
DECOMPOSITIONS = {
    "sg13g2_and2_1": [[("sg13g2_nand2_1", {"A": "A", "B": "B", "Y": ".n"}), ("sg13g2_inv_1", {"A": ".n", "Y": "X"})]],
    "sg13g2_or2_1": [[("sg13g2_nor2_1", {"A": "A", "B": "B", "Y": ".n"}), ("sg13g2_inv_1", {"A": ".n", "Y": "X"})]],
    "sg13g2_a21o_1": [[("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": ".n"}),
                       ("sg13g2_inv_1", {"A": ".n", "Y": "X"})]],
    "sg13g2_o21a_1": [[("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": ".n"}),
                       ("sg13g2_inv_1", {"A": ".n", "Y": "X"})]],
    "sg13g2_a221oi_1": [[("sg13g2_a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": ".n"}),
                         ("sg13g2_inv_1", {"A": ".n", "Y": ".p"}),
                         ("sg13g2_nor2_1", {"A": ".p", "B": "C1", "Y": "Y"})]],
    "sg13g2_nor2b_1": [[("sg13g2_inv_1", {"A": "B_N", "Y": ".n"}), ("sg13g2_nor2_1", {"A": "A", "B": ".n", "Y": "Y"})]],
    "sg13g2_nand2b_1": [[("sg13g2_inv_1", {"A": "A_N", "Y": ".n"}), ("sg13g2_nand2_1", {"A": ".n", "B": "B", "Y": "Y"})]],
    "sg13g2_nand3_1": [[("sg13g2_nand2_1", {"A": "A", "B": "B", "Y": ".n"}), ("sg13g2_inv_1", {"A": ".n", "Y": ".p"}),
                        ("sg13g2_nand2_1", {"A": ".p", "B": "C", "Y": "Y"})]],
    "sg13g2_nor3_1": [[("sg13g2_nor2_1", {"A": "A", "B": "B", "Y": ".n"}), ("sg13g2_inv_1", {"A": ".n", "Y": ".p"}),
                       ("sg13g2_nor2_1", {"A": ".p", "B": "C", "Y": "Y"})]],
    "sg13g2_xor2_1": [[("sg13g2_inv_1", {"A": "B", "Y": ".n"}), ("sg13g2_mux2_1", {"A0": "B", "A1": ".n", "S": "A", "X": "X"})]],
    "sg13g2_xnor2_1": [[("sg13g2_inv_1", {"A": "B", "Y": ".n"}), ("sg13g2_mux2_1", {"A0": ".n", "A1": "B", "S": "A", "X": "Y"})]],
}
for drive in (1, 2, 4, 8, 16):
    DECOMPOSITIONS.setdefault(f"sg13g2_buf_{drive}", BUFFER_FORMS)


class Vectors:
    # Random states in eight blocks, each with its own chance of a one
    # A block where ones are rare or common reaches the corners of wide
    # compares and saturations that even odds almost never meet.
    CHANCES = ((1, 1), (1, 2), (-1, 2), (1, 4), (-1, 4), (1, 6), (-1, 6), (1, 1))

    def __init__(self, width, seed):
        self.block = max(1, width // len(self.CHANCES))
        self.width = self.block * len(self.CHANCES)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed}:{key!r}".encode()).digest()
            generator = random.Random(digest)
            value = 0
            for index, (polarity, words) in enumerate(self.CHANCES):
                bits = generator.getrandbits(self.block)
                for _ in range(words - 1):
                    other = generator.getrandbits(self.block)
                    bits = bits & other if polarity > 0 else bits | other
                value |= bits << (index * self.block)
            self.cache[key] = value
        return self.cache[key]


def compared_pins(library, kind, pins):
    skipped = library.clock_pins(kind) | library.scan_pins(kind)
    return [pin for pin in pins if pin not in skipped and library.direction(kind, pin) == "input"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 in functional mode")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port that the layout adds, such as a scan output, left out of the comparison")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--rectify", action="store_true",
                        help="patch a changed input at its old net where a new register decides it")
    parser.add_argument("--pool", action="append", default=[],
                        help="instance name prefix of spare cells, set apart from the comparison and taken for the patch")
    parser.add_argument("--spares", action="append", default=[],
                        help="instance name prefix of spare cells, set apart from the comparison alone")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = value == "1"

    # Read both netlists
    library = Library(arguments.liberty, arguments.lef)
    print(f"patch: reading {arguments.layout}")
    layout = Netlist(arguments.layout, library, held, arguments.pool + arguments.spares)
    if layout.pool:
        print(f"patch: {len(layout.pool)} spare cells set apart ({', '.join(arguments.pool + arguments.spares)})")
    print(f"patch: reading {arguments.synth}")
    synth = Netlist(arguments.synth, library, held)
    vectors = Vectors(arguments.vectors, arguments.seed)
    mask = vectors.mask

    # Compare every register input and output port under the same random state
    print(f"patch: comparing register inputs and outputs over {vectors.width} random states")
    changed = []
    new_registers = []
    compared = 0
    for name, (kind, pins) in synth.instances.items():
        family = library.kind_of(kind)
        if family not in ("flop", "state", "macro"):
            continue
        key = base_name(name)
        if key not in layout.registers:
            new_registers.append(name)
            continue
        layout_kind, layout_pins = layout.instances[layout.registers[key]]
        for pin in compared_pins(library, kind, pins):
            compared += 1
            if pin not in layout_pins:
                fail(f"{name}.{pin} has no counterpart in the layout")
            if synth.value(pins[pin], vectors) & mask != layout.value(layout_pins[pin], vectors) & mask:
                changed.append((layout.registers[key], name, pin))
    for port, direction in synth.ports.items():
        if direction != "output" or re.sub(r"\[\d+\]$", "", port) in arguments.inserted:
            continue
        compared += 1
        if synth.value(port, vectors) & mask != layout.value(port, vectors) & mask:
            changed.append(("port", port, None))
    removed = [name for key, name in layout.registers.items() if key not in synth.registers]
    print(f"patch: {compared} inputs compared, {len(changed)} changed, {len(new_registers)} new registers, "
          f"{len(removed)} registers gone")
    for layout_name, synth_name, pin in changed:
        print(f"patch: changed {synth_name}/{pin}" if pin else f"patch: changed port {synth_name}")
    if removed:
        fail(f"registers of the layout are gone from the new netlist: {', '.join(removed[:10])}")
    if not changed and not new_registers:
        fail("the new netlist computes the same as the layout")

    # Index the layout's nets by signature
    # A constant signature is never matched, since a rarely set signal can
    # look constant over the random states.
    by_signature = {}
    for net in set(layout.driver) | set(layout.loads):
        if re.fullmatch(r"1'b.", net):
            continue
        signature = layout.value(net, vectors) & mask
        if signature in (0, mask):
            continue
        by_signature.setdefault(signature, []).append(net)

    # Walk the cones back to nets that the layout already carries
    synth_support = {}
    layout_support = {}
    cells = {}
    nets = {}
    order = []

    def net_reference(net):
        driver = synth.driver.get(net)
        if driver and driver[0] == "cell" and driver[1] in new_names:
            return ["net", net_name(net)]

        # A constant stays on, or goes to, a tie of the spare's own cluster
        constant = re.fullmatch(r"1'b[01]", net) or (driver is not None and not support(synth, net, synth_support))
        if arguments.pool and constant:
            return ["tie", "high" if synth.value(net, vectors) & mask else "low"]
        signature = synth.value(net, vectors) & mask
        # A match must also read the same registers and ports, so that a
        # net that differs only in a corner no random state reached is
        # never taken for another.
        wanted = support(synth, net, synth_support)
        matches = [name for name in by_signature.get(signature, [])
                   if support(layout, name, layout_support) == wanted]
        if matches:
            return ["layout"] + sorted(matches)
        if driver is None or driver[0] == "port":
            fail(f"net {net} of the new netlist has no counterpart in the layout")
        if driver[0] == "assign":
            return net_reference(driver[1])
        instance = driver[1]
        kind, pins = synth.instances[instance]
        if library.kind_of(kind) != "logic":
            fail(f"{instance} ({kind}) drives {net} but is not in the layout")
        if instance not in cells:
            cells[instance] = None
            references = {}
            for pin, pin_net in pins.items():
                if library.direction(kind, pin) == "input":
                    references[pin] = net_reference(pin_net)
                else:
                    references[pin] = ["net", net_name(pin_net)]
            cells[instance] = (kind, references)
            order.append(instance)
        return ["net", net_name(net)]

    def net_name(net):
        if net not in nets:
            # A name that the layout has for a net or a cell gets one of the patch's own
            taken = net in layout.driver or net in layout.loads or net in layout.instances or net in layout.pool
            nets[net] = f"{arguments.prefix}_net_{len(nets)}" if taken else net
        return nets[net]

    new_names = set(new_registers)

    # Rectify a changed input at its old net where one new register decides it
    # A pin whose new function equals the old one with the new register at 0
    # becomes old | (new & G), for a net G that the layout already carries,
    # which costs an a21oi and an inverter instead of a copy of the new cone.
    rectified = {}
    new_keys = {base_name(name): name for name in new_registers}
    signatures = None
    for layout_name, synth_name, pin in changed:
        if layout_name == "port" or not arguments.rectify:
            continue
        kind, pins = synth.instances[synth_name]
        layout_kind, layout_pins = layout.instances[layout_name]
        old = layout.value(layout_pins[pin], vectors) & mask
        wanted = support(synth, pins[pin], synth_support)
        for key, register in new_keys.items():
            if ("register", key) not in wanted:
                continue
            low = cofactor(synth, pins[pin], vectors, {("state", key): 0}) & mask
            high = cofactor(synth, pins[pin], vectors, {("state", key): -1}) & mask
            if low != old or high & old != old:
                continue
            if signatures is None:
                signatures = sorted(by_signature.items(), key=lambda item: item[1][0])
            others = wanted - {("register", key)}
            exact = high & ~old & mask

            # Literals that each cover the needed ones, true or inverted
            # A single net can serve alone, else an AND of two or three;
            # the tightest literals are tried first.
            literals = []
            for signature, names in signatures:
                for positive, value in ((True, signature), (False, ~signature & mask)):
                    if value & exact != exact or value == mask:
                        continue
                    names = [name for name in names if support(layout, name, layout_support) <= others]
                    if names:
                        literals.append((bin(value).count("1"), positive, value, sorted(names)))
            literals.sort(key=lambda item: (item[0], item[3][0]))
            literals = literals[:200]
            best = None
            for size in (1, 2, 3):
                for combo in itertools.combinations(literals, size):
                    value = mask
                    for literal in combo:
                        value &= literal[2]
                    if value & ~high & mask:
                        continue
                    cost = and_cost([(literal[1], literal[3]) for literal in combo])
                    rank = (cost, sum(literal[0] for literal in combo))
                    if best is None or rank < best[0]:
                        best = (rank, [(literal[1], literal[3]) for literal in combo])
                if best is not None:
                    break
            if best is None:
                continue
            rectified[(layout_name, pin)] = (register, best[1], layout_pins[pin])
            print(f"patch: {layout_name}/{pin} rectified as its old net | ({key} & an AND of "
                  f"{len(best[1])} layout nets, {best[0][0]} gates)")
            break

    patch_registers = []
    for name in new_registers:
        kind, pins = synth.instances[name]
        references = {}
        clocks = library.clock_pins(kind)
        for pin, pin_net in pins.items():
            direction = library.direction(kind, pin)
            if pin in clocks:
                references[pin] = ["clock", clock_port(synth, pin_net)]
            elif direction == "input":
                references[pin] = net_reference(pin_net)
            elif direction == "output":
                references[pin] = ["net", net_name(pin_net)]
        patch_registers.append((name, kind, references))
    rewired = []
    for layout_name, synth_name, pin in changed:
        if layout_name == "port":
            fail(f"output port {synth_name} changed; the patch handles register inputs only")
        kind, pins = synth.instances[synth_name]
        if (layout_name, pin) in rectified:
            register, factors, old_net = rectified[(layout_name, pin)]
            register_output = net_name(synth.instances[register][1]["Q"])

            def fresh():
                name = f"{arguments.prefix}_net_{len(nets)}"
                nets[name] = name
                return name

            stem = f"{arguments.prefix}_rectify_{len(order)}"

            def make(kind, pins):
                output = ["net", fresh()]
                name = f"{stem}_{len(order)}"
                cells[name] = (kind, dict(pins, Y=output))
                order.append(name)
                return output

            gate = and_forms(factors, make)[True][1]()
            inverse = fresh()
            output = fresh()
            cells[stem + "_or"] = ("sg13g2_a21oi_1", {"A1": ["net", register_output], "A2": gate,
                                                      "B1": ["old", old_net], "Y": ["net", inverse]})
            cells[stem + "_out"] = ("sg13g2_inv_1", {"A": ["net", inverse], "Y": ["net", output]})
            order.extend([stem + "_or", stem + "_out"])
            rewired.append((layout_name, pin, ["net", output]))
            continue
        rewired.append((layout_name, pin, net_reference(pins[pin])))

    # Express the patch in the pool's kinds
    # Registers take the scan twin of their kind, and logic that the pool
    # lacks is rewritten from the table above; anything else stops the patch.
    if arguments.pool:
        kinds = {kind for kind in layout.pool.values() if kind in library.cells and library.cells[kind].inputs}
        for index, (name, kind, references) in enumerate(patch_registers):
            twin = kind.replace("sg13g2_d", "sg13g2_sd", 1)
            if twin not in kinds:
                fail(f"register {name} ({kind}) has no spare kind in the pool")
        mapped = []
        for instance in order:
            kind, references = cells[instance]
            if kind in kinds:
                mapped.append(instance)
                continue
            if kind not in DECOMPOSITIONS:
                fail(f"{instance} ({kind}) has no form in the spare kinds {', '.join(sorted(kinds))}")
            forms = [form for form in DECOMPOSITIONS[kind] if all(part_kind in kinds for part_kind, _ in form)]
            if not forms:
                fail(f"{instance} ({kind}) needs kinds that the pool lacks")
            inner = {}
            for part, (part_kind, part_pins) in enumerate(forms[0]):
                part_references = {}
                for part_pin, source in part_pins.items():
                    if source.startswith("."):
                        if source not in inner:
                            inner[source] = f"{arguments.prefix}_net_{len(nets)}"
                            nets[inner[source]] = inner[source]
                        part_references[part_pin] = ["net", inner[source]]
                    else:
                        part_references[part_pin] = references[source]
                part_name = f"{instance}_{part}"
                cells[part_name] = (part_kind, part_references)
                mapped.append(part_name)
            print(f"patch: {instance} ({kind}) rewritten as {len(forms[0])} spare cells")
        order[:] = mapped

    # Anchor each cell at the registers and ports that it reads
    # A cell that feeds a changed register input sits at that register.
    anchors = {}
    for layout_name, pin, reference in rewired:
        stack = [reference]
        while stack:
            item = stack.pop()
            if item[0] != "net":
                continue
            for instance in order:
                kind, references = cells[instance]
                outputs = [ref for pin_name, ref in references.items() if library.direction(kind, pin_name) == "output"]
                if ["net", item[1]] in outputs and instance not in anchors:
                    anchors[instance] = [layout_name]
                    stack.extend(ref for pin_name, ref in references.items()
                                 if library.direction(kind, pin_name) == "input")
    for name, kind, references in patch_registers:
        synth_kind, synth_pins = synth.instances[name]
        reads = sorted(layout.registers[key] if kind_item == "register" else key
                       for kind_item, key in support(synth, synth_pins["D"], synth_support)
                       if kind_item == "port" or key in layout.registers)
        anchors[name] = reads
        stack = [references["D"]]
        while stack:
            item = stack.pop()
            if item[0] != "net":
                continue
            for instance in order:
                kind, cell_references = cells[instance]
                outputs = [ref for pin_name, ref in cell_references.items() if library.direction(kind, pin_name) == "output"]
                if ["net", item[1]] in outputs and instance not in anchors:
                    anchors[instance] = reads
                    stack.extend(ref for pin_name, ref in cell_references.items()
                                 if library.direction(kind, pin_name) == "input")

    # A register that reads only new registers sits halfway between them and
    # the cells that it feeds, as a pipeline stage does
    between = {}
    for name, kind, references in patch_registers:
        if anchors.get(name):
            continue
        synth_kind, synth_pins = synth.instances[name]
        sources = sorted({reference for kind_item, key in support(synth, synth_pins["D"], synth_support)
                          if kind_item == "register" and key in new_keys
                          for reference in anchors.get(new_keys[key], [])})
        output = references["Q"]
        loads = sorted({reference for instance in order if output in cells[instance][1].values()
                        for reference in anchors.get(instance, [])})
        if not sources or not loads:
            fail(f"register {name} reads no layout register or port and has no anchored source and load")
        between[name] = [sources, loads]

    # Write the patch for the layout stage
    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    def tcl_word(item):
        if isinstance(item, list):
            return tcl_list(item)
        return "{" + item + "}" if re.search(r"[\s\[\]$\\{}\"]", item) else item

    with open(arguments.tcl, "w") as handle:
        handle.write("# Functional patch, generated by eco/patch_cones.py; not edited by hand\n")
        handle.write(f"# layout {arguments.layout}\n# synthesis {arguments.synth}\n\n")
        handle.write("set patch_registers {\n")
        for name, kind, references in patch_registers:
            handle.write(f"    {tcl_list([name, kind, [word for pin, reference in sorted(references.items()) for word in (pin, reference)]])}\n")
        handle.write("}\n\nset patch_cells {\n")
        for instance in order:
            kind, references = cells[instance]
            handle.write(f"    {tcl_list([instance, kind, [word for pin, reference in sorted(references.items()) for word in (pin, reference)]])}\n")
        handle.write("}\n\nset patch_rewired {\n")
        for layout_name, pin, reference in rewired:
            handle.write(f"    {tcl_list([layout_name, pin, reference])}\n")
        handle.write("}\n\nset patch_anchors {\n")
        for name in [entry[0] for entry in patch_registers] + order:
            if name in between:
                handle.write(f"    {tcl_list([name, between[name], 'between'])}\n")
            else:
                handle.write(f"    {tcl_list([name, anchors.get(name, []), 'median'])}\n")
        handle.write("}\n")

    # Summarize
    with open(arguments.report, "w") as handle:
        lines = [
            f"layout netlist: {arguments.layout}",
            f"new netlist: {arguments.synth}",
            f"random states: {vectors.width}",
            f"register and port inputs compared: {compared}",
            f"register inputs changed: {len(changed)}",
        ]
        lines += [f"  {layout_name}/{pin}" for layout_name, synth_name, pin in changed]
        lines.append(f"new registers: {len(new_registers)}")
        lines += [f"  {name} ({synth.instances[name][0]})" for name in new_registers]
        lines.append(f"logic cells in the patch: {len(order)}")
        counts = {}
        for instance in order:
            counts[cells[instance][0]] = counts.get(cells[instance][0], 0) + 1
        lines += [f"  {kind}: {count}" for kind, count in sorted(counts.items())]
        lines.append(f"cells in the patch: {len(order) + len(new_registers)}")
        handle.write("\n".join(lines) + "\n")
    with open(arguments.report) as handle:
        print(handle.read(), end="")
    print("RESULT PASS")


def clock_port(netlist, net):
    # Input port behind a clock net, through buffers and inverters
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        kind, pins = netlist.instances[driver[1]]
        inputs = [pin for pin in netlist.library.cells[kind].inputs if pin in pins]
        if len(inputs) != 1:
            break
        net = pins[inputs[0]]
    fail(f"clock net {net} does not lead to a port")


if __name__ == "__main__":
    main()

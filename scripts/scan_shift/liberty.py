# Cell models from Liberty functions

import re


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"Liberty text not understood at offset {position}")
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def parse(text):
    # Read groups, simple attributes and complex attributes into a tree
    root = Group("root", [])
    stack = [root]
    pending = []
    for kind, value in tokens(text):
        if kind == "symbol" and value == "{":
            head = [item for item in pending if item != ","]
            name = head[0]
            arguments = head[2:-1] if len(head) > 2 else []
            group = Group(name, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            pending = []
        elif kind == "symbol" and value == "}":
            stack.pop()
            pending = []
        elif kind == "symbol" and value == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1].attributes[pending[0]] = " ".join(pending[2:])
            elif len(pending) >= 3 and pending[1] == "(":
                stack[-1].attributes[pending[0]] = [item for item in pending[2:-1] if item != ","]
            pending = []
        else:
            pending.append(value)
    return root


def expression(text, names):
    # Turn a Liberty Boolean function into a Verilog expression
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"~{primary()}"
        if item == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = f"({inner})"
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif item in names:
            value = names[item]
        else:
            raise ValueError(f"unknown name {item} in function {text}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(items):
        raise ValueError(f"function {text} not fully read")
    return result


class Cell:
    def __init__(self, group):
        self.name = group.names[0]
        self.group = group
        self.inputs = []
        self.outputs = {}
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            name = pin.names[0]
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs[name] = pin.attributes.get("function") or pin.attributes.get("state_function")
        self.scan_data = [pin.names[0] for pin in group.find("pin")
                          if pin.attributes.get("nextstate_type") == "scan_in"]
        self.flops = group.find("ff")
        self.latches = group.find("latch")
        self.gating = group.attributes.get("clock_gating_integrated_cell")

    def follower(self):
        # Input and inversion of a buffer, delay cell or inverter, else None
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = (list(self.outputs.values())[0] or "").replace(" ", "")
            name = self.inputs[0]
            if function in (name, f"({name})"):
                return name, False
            if function in (f"!{name}", f"!({name})", f"({name})'", f"{name}'"):
                return name, True
        return None

    def verilog(self):
        ports = self.inputs + list(self.outputs)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs]
        lines += [f"  output {name};" for name in self.outputs]
        names = {name: name for name in self.inputs}

        if self.flops:
            if len(self.flops) != 1:
                raise ValueError(f"{self.name}: more than one ff group")
            flop = self.flops[0]
            state, inverse = flop.names
            names[state] = state
            names[inverse] = f"~{state}"
            clock = expression(flop.attributes["clocked_on"], names)
            following = expression(flop.attributes["next_state"], names)
            clear = flop.attributes.get("clear")
            preset = flop.attributes.get("preset")
            lines.append(f"  reg {state};")
            events = ["posedge clock_event"]
            lines.append(f"  wire clock_event = {clock};")
            body = []
            if clear:
                lines.append(f"  wire clear_event = {expression(clear, names)};")
                events.append("posedge clear_event")
                body.append(f"    if (clear_event) {state} <= 1'b0;")
            if preset:
                lines.append(f"  wire preset_event = {expression(preset, names)};")
                events.append("posedge preset_event")
                body.append(f"    {'else ' if body else ''}if (preset_event) {state} <= 1'b1;")
            assignment = f"{state} <= {following};"
            body.append(f"    {'else ' if body else ''}{assignment}")
            lines.append(f"  always @({' or '.join(events)})")
            lines += body
        elif self.gating:
            # Integrated clock gate: the enables pass a latch while the clock is low
            if not self.gating.startswith("latch_posedge"):
                raise ValueError(f"{self.name}: clock gate kind {self.gating} is not modelled")
            enables = []
            clock = None
            for pin in self.group.find("pin"):
                if pin.attributes.get("clock_gate_enable_pin") == "true":
                    enables.append(pin.names[0])
                if pin.attributes.get("clock_gate_test_pin") == "true":
                    enables.append(pin.names[0])
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    clock = pin.names[0]
            if clock is None or not enables:
                raise ValueError(f"{self.name}: clock gate pins not found")
            lines.append("  reg enabled;")
            lines.append(f"  always @* if (!{clock}) enabled = {' | '.join(enables)};")
            for output in self.outputs:
                lines.append(f"  assign {output} = {clock} & enabled;")
            lines.append("endmodule")
            return "\n".join(lines)
        elif self.latches:
            latch = self.latches[0]
            state, inverse = latch.names
            names[state] = state
            names[inverse] = f"~{state}"
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if ({expression(latch.attributes['enable'], names)}) "
                         f"{state} = {expression(latch.attributes['data_in'], names)};")

        for output, function in self.outputs.items():
            if function is None:
                raise ValueError(f"{self.name}: output {output} has no function")
            lines.append(f"  assign {output} = {expression(function, names)};")
        lines.append("endmodule")
        return "\n".join(lines)


def read_cells(path):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return {group.names[0]: Cell(group) for group in libraries[0].find("cell")}


if __name__ == "__main__":
    import sys

    # Write the models of the named cells: LIBERTY OUTPUT CELL...
    if len(sys.argv) < 4:
        print("usage: liberty.py LIBERTY OUTPUT CELL...")
        sys.exit(1)
    cells = read_cells(sys.argv[1])
    missing = [name for name in sys.argv[3:] if name not in cells]
    if missing:
        print(f"FAIL setup: {', '.join(missing)} not in {sys.argv[1]}")
        sys.exit(1)
    with open(sys.argv[2], "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sys.argv[3:]:
            handle.write(cells[name].verilog() + "\n\n")
    print(f"Wrote {len(sys.argv) - 3} cell models to {sys.argv[2]}")

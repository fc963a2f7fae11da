#!/usr/bin/env python3
# Contents of one level's hand-off views

import argparse
import os
import re
import sys

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def def_pins(path):
    text = read(path)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not section or not die or not units:
        fail(f"{path}: no pins, die area or units")
        return set(), (0.0, 0.0)
    size = ((int(die.group(3)) - int(die.group(1))) / int(units.group(1)),
            (int(die.group(4)) - int(die.group(2))) / int(units.group(1)))
    return set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M)), size


# Pins, supply pins on their metal and obstructions on each layer in use
def check_lef(path, design, pins, size, supply_layer, layers):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO {design}")
        return
    body = macro.group(1)
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not found or abs(float(found.group(1)) - size[0]) > 0.001 or abs(float(found.group(2)) - size[1]) > 0.001:
        fail(f"{path}: SIZE differs from the DEF's {size[0]} x {size[1]} um")
    lef_pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        layer_names = set(re.findall(r"LAYER (\S+) ;", pin))
        lef_pins[name] = (layer_names, len(re.findall(r"\bRECT\b", pin)), re.search(r"USE (\w+)", pin))
    missing = sorted(pins - set(lef_pins))
    extra = sorted(set(lef_pins) - pins)
    if missing or extra:
        fail(f"{path}: pins differ from the DEF, missing {missing[:5]}, extra {extra[:5]}")
    empty = sorted(name for name, (_, rects, _) in lef_pins.items() if rects == 0)
    if empty:
        fail(f"{path}: pins without shapes: {empty[:5]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layer_names, rects, found_use = lef_pins.get(name, (set(), 0, None))
        if not found_use or found_use.group(1) != use or supply_layer not in layer_names:
            fail(f"{path}: {name} is not a {use} pin on {supply_layer}")
        else:
            print(f"{path}: {name} USE {use}, {rects} shapes on {', '.join(sorted(layer_names))}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    if not set(layers) <= blocked:
        fail(f"{path}: obstructions on {sorted(blocked)}, expected {layers}")
    else:
        print(f"{path}: {len(lef_pins)} pins, obstructions on {', '.join(layers)}")


def statements(text):
    body = text[text.find(");") + 2:] if ");" in text else text
    return [" ".join(item.split()) for item in body.split(";")]


def netlist_ports(text, design):
    header = re.search(rf"module {re.escape(design)}\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    ports = set()
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        if high:
            ports |= {f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
        else:
            ports.add(name)
    return ports


# Names that a module declares as a net or port and also gives an instance
def name_clashes(text):
    nets = set()
    instances = set()
    for statement in statements(text):
        declared = re.match(r"(wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(.*)$", statement)
        if declared:
            nets |= {name.strip() for name in declared.group(2).split(",")}
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+ )\(", statement)
        if match and match.group(1) not in ("assign", "endmodule", "module"):
            instances.add(match.group(2).strip())
    return sorted(nets & instances)


# Ports and scan flops in the netlist, and every instance on a supply in the LVS one
def check_netlists(path, pg_path, design, pins):
    text = read(path)
    ports = netlist_ports(text, design)
    signal_pins = {pin for pin in pins if pin not in ("VDD", "VSS")}
    if ports is None:
        fail(f"{path}: no module {design}")
    elif ports != signal_pins:
        fail(f"{path}: ports differ from the DEF's signal pins")
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    if scan_flops == 0 or not {"scan_in[0]", "scan_out[0]"} <= (ports or set()):
        fail(f"{path}: no scan flops or scan ports")
    else:
        print(f"{path}: {len(ports)} ports, {scan_flops} scan flops")
    clashes = name_clashes(text)
    if clashes:
        fail(f"{path}: {len(clashes)} names are both a net and an instance, which Verilog readers refuse, "
             f"such as {clashes[:3]}")
    pg_text = read(pg_path)
    pg_ports = netlist_ports(pg_text, design)
    if pg_ports is None or not {"VDD", "VSS"} <= pg_ports:
        fail(f"{pg_path}: no VDD and VSS ports")
    instances = 0
    unpowered = []
    for statement in statements(pg_text):
        match = re.match(r"(\S+) (\\\S+ |\S+ )\(", statement)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "endmodule", "module"):
            continue
        instances += 1
        connections = re.findall(r"\.(\\?\S+?)\s?\(\s*(\S+?)\s*\)", statement)
        supplies = {net for pin, net in connections if pin.strip("\\").rstrip("!") in ("VDD", "VSS", "VDDARRAY")}
        if supplies != {"VDD", "VSS"}:
            unpowered.append(match.group(2).strip())
    if instances == 0 or unpowered:
        fail(f"{pg_path}: {len(unpowered)} of {instances} instances without both VDD and VSS, such as {unpowered[:3]}")
    else:
        print(f"{pg_path}: {instances} instances, each on VDD and VSS")


def check_spef(path, design):
    with open(path, errors="replace") as handle:
        head = handle.read(4096) if os.path.getsize(path) else ""
    if not head:
        fail(f"{path} is missing or empty")
    elif f'*DESIGN "{design}"' not in head:
        fail(f"{path}: not a SPEF of {design}")
    else:
        unit = re.search(r"\*C_UNIT\s+(\S+)\s+(\S+)", head)
        print(f"{path}: capacitance unit {unit.group(1) if unit else '?'} {unit.group(2) if unit else ''}")


def check_liberty(path, design):
    text = read(path)
    if not re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text):
        fail(f"{path}: no cell {design}")
    else:
        library = re.search(r'library\s*\(\s*"?([^")]+)"?\s*\)', text)
        print(f"{path}: library {library.group(1) if library else '?'}, cell {design}")


def check_sdc(path):
    text = read(path)
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if not clocks or re.search(r"^\s*source\s", text, re.M):
        fail(f"{path}: no clocks, or it sources another file")
    else:
        print(f"{path}: clocks {', '.join(clocks)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--layers", required=True, help="layers the abstract must block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--spef", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--files", nargs="*", default=[], help="other views that must not be empty")
    options = parser.parse_args()

    pins, size = def_pins(options.def_file)
    print(f"{options.def_file}: {len(pins)} pins, {size[0]} x {size[1]} um")
    check_lef(options.lef, options.design, pins, size, options.supply_layer, options.layers.split())
    check_netlists(options.netlist, options.pg_netlist, options.design, pins)
    for path in options.spef:
        check_spef(path, options.design)
    for path in options.liberty:
        check_liberty(path, options.design)
    for path in options.sdc:
        check_sdc(path)
    for path in options.files:
        if read(path):
            print(f"{path}: {os.path.getsize(path)} bytes")
    print(f"RESULT FAIL ({len(failures)} failures)" if failures else "RESULT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

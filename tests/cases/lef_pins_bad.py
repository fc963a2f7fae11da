#!/usr/bin/env python3
# Top abstract with moved pins, bad case

import re
import sys

# Faults planted in a copy of a good abstract
# rx0_data[0] moves one track east, egress_ready turns into an output,
# reg_clk moves from Metal3 to Metal4 in place, and the block grows by one
# track in x. The antenna figures of scan_en change too, which the check must
# list and not fail.
SHIFT_UM = 0.48


def pin_block(text, name):
    pattern = rf"(^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$)"
    found = re.search(pattern, text, re.S | re.M)
    if not found:
        sys.exit(f"lef_pins_bad: no pin {name} in the good abstract")
    return found


def replace_pin(text, name, change):
    found = pin_block(text, name)
    block = change(found.group(1))
    if block == found.group(1):
        sys.exit(f"lef_pins_bad: pin {name} was not changed")
    return text[:found.start(1)] + block + text[found.end(1):]


def move_east(block):
    def shifted(match):
        values = [float(item) for item in match.group(1).split()]
        values[0] += SHIFT_UM
        values[2] += SHIFT_UM
        return "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"
    return re.sub(r"RECT\s+([-\d.\s]+?)\s*;", shifted, block, count=1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins_bad.py GOOD.lef BAD.lef")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # Plant each fault
    text = replace_pin(text, "rx0_data[0]", move_east)
    text = replace_pin(text, "egress_ready", lambda block: block.replace("DIRECTION INPUT", "DIRECTION OUTPUT"))
    text = replace_pin(text, "reg_clk", lambda block: re.sub(r"(PORT\s+LAYER )Metal3 ;", r"\1Metal4 ;", block))
    text = replace_pin(text, "scan_en", lambda block: re.sub(r"(ANTENNAGATEAREA )([\d.]+)",
                                                              lambda match: f"{match.group(1)}{float(match.group(2)) * 2:.6f}",
                                                              block, count=1))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        sys.exit("lef_pins_bad: no SIZE in the good abstract")
    wider = f"SIZE {float(size.group(1)) + SHIFT_UM:g} BY {size.group(2)} ;"
    text = text[:size.start()] + wider + text[size.end():]

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"Wrote {sys.argv[2]}: rx0_data[0] moved {SHIFT_UM} um east, egress_ready an output, "
          f"reg_clk on Metal4, {wider.rstrip(' ;')}, scan_en with another antenna gate area")


if __name__ == "__main__":
    main()

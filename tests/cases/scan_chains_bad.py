# Scan chain comparison bad case

import os
import re
import sys

# The spare flop taken out of its chain, and the tie net that its SCD takes
SPARE = "top_spare_c00_sdfrbpq_0"
TIE = "top_spare_c00_tie_0"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains_bad.py BASE.v OUT.v")
    base, path = sys.argv[1:]
    with open(base) as handle:
        text = handle.read()

    # Find the spare's scan input and output nets
    instance = re.compile(rf"\b{SPARE}\s*\((?:[^;]*?)\);", re.S)
    found = instance.search(text)
    if not found:
        sys.exit(f"scan_chains_bad.py: no {SPARE} in {base}")
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(0)))
    if "SCD" not in pins or "Q" not in pins:
        sys.exit(f"scan_chains_bad.py: {SPARE} has no SCD or Q net in {base}")
    scan_in, scan_out = pins["SCD"], pins["Q"]

    # Join its neighbours, and tie its SCD
    # An escaped name ends at white space, so one is kept before the parenthesis.
    start, end = found.span()
    joined = f"({scan_in} )" if scan_in.startswith("\\") else f"({scan_in})"
    rest = re.sub(rf"\(\s*{re.escape(scan_out)}\s*\)", lambda match: joined, text[:start] + "\0" + text[end:])
    own = re.sub(rf"\.SCD\(\s*{re.escape(scan_in)}\s*\)", lambda match: f".SCD({TIE})", found.group(0))
    text = rest.replace("\0", own)

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"Wrote {path}: {base} with {SPARE} taken out of its chain, its SCD moved from {scan_in} to {TIE}")


if __name__ == "__main__":
    main()

# Scan chain comparison bad case

import os
import re
import sys

# The spare flop put to use, and the functional net that its D takes
SPARE = "top_spare_c00_sdfrbpq_0"
NET = "test_mode"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains_bad.py BASE.v OUT.v")
    base, path = sys.argv[1:]
    with open(base) as handle:
        text = handle.read()

    # Move the spare's D from its tie net to the functional net, and leave its chain alone
    pattern = re.compile(rf"(\b{SPARE}\s*\([^;]*?\.D\()([^)]*)(\))", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"scan_chains_bad.py: no {SPARE} with a D pin in {base}")
    text = text[:found.start(2)] + NET + text[found.end(2):]

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"Wrote {path}: {base} with {SPARE}/D moved from {found.group(2)} to {NET}")


if __name__ == "__main__":
    main()

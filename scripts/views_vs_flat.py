#!/usr/bin/env python3
# Slack with lane views beside slack flat

import sys

LIMIT = 0.050
ROWS = 20


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
            kind, name, value = fields
            rows.setdefault(kind, {})[name] = float(value) if value else None
    return rows


def table(title, views, flat, names, width=62):
    print(title)
    print(f"{'path end or pin':<{width}} {'views':>9} {'flat':>9} {'diff':>8}")
    flagged = 0
    for name in names:
        a, b = views.get(name), flat.get(name)
        if a is None or b is None:
            print(f"{name:<{width}} {fmt(a):>9} {fmt(b):>9} {'':>8}  no path in one view")
            flagged += 1
            continue
        mark = "  > 50 ps" if abs(a - b) > LIMIT else ""
        flagged += bool(mark)
        print(f"{name:<{width}} {a:9.3f} {b:9.3f} {b - a:+8.3f}{mark}")
    print()
    return flagged


def fmt(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    views, flat = read(sys.argv[1]), read(sys.argv[2])
    for kind in ("arrival", "top_max", "top_min", "lane_max", "lane_min"):
        if not views.get(kind) or not flat.get(kind):
            sys.exit(f"FAIL no '{kind}' rows in both reports")
    print("Late clock arrival at the slow corner (ns); flat lane rows are at the lane's first clock buffer")
    table("", views["arrival"], flat["arrival"], sorted(views["arrival"]))
    flagged = 0
    for kind, title in (("top_max", "20 worst top-level setup ends, slow corner (ns)"),
                        ("top_min", "20 worst top-level hold ends, fast corner (ns)")):
        names = sorted((n for n in views[kind] if views[kind][n] is not None), key=lambda n: views[kind][n])[:ROWS]
        flagged += table(title, views[kind], flat[kind], names)
    for kind, title in (("lane_max", "20 worst paths through a lane pin, setup, slow corner (ns)"),
                        ("lane_min", "20 worst paths through a lane pin, hold, fast corner (ns)")):
        known = [n for n in views[kind] if views[kind][n] is not None and flat[kind].get(n) is not None]
        names = sorted(known, key=lambda n: min(views[kind][n], flat[kind][n]))[:ROWS]
        flagged += table(title, views[kind], flat[kind], names)
    print(f"Rows differing by more than {LIMIT * 1000:.0f} ps or without a path in one view: {flagged}")


if __name__ == "__main__":
    main()

# Layout picture with outlines and pin sides

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Port groups of each level by name, with labels that may take the first number
PORT_GROUPS = {
    "frx_top": [
        ("PHY lane {0}", r"^(?:rst_)?rx(?:clk)?(\d)"),
        ("egress", r"^egress_"),
        ("core_clk\nrst_core_n", r"^(core_clk|rst_core_n)$"),
        ("register\nport", r"^(reg_|rst_reg_n$)"),
        ("scan and\ntest", r"^(scan_|test_mode$)"),
    ],
    "frx_lane": [
        ("PHY lane", r"^(rx_|rxclk$|rst_rx_n$)"),
        ("counters", r"^counter_"),
        ("beats and heads", r"^(beat_|head_|lane_up$)"),
        ("lookups", r"^lookup_"),
        ("core_clk", r"^core_clk$"),
        ("rst_core_n", r"^rst_core_n$"),
        ("scan and\ntest", r"^(scan_|test_mode$)"),
    ],
}
GROUP_COLOURS = [0x1f5fa8, 0xc0392b, 0x2e8b2e, 0x8e44ad, 0xc05a00, 0x138d90, 0x7f6a00]
UNGROUPED_COLOUR = 0x808080

# Metal1 drawing, which shows where cells are placed
BACKGROUND_LAYER = "8/0"
BACKGROUND_COLOUR = 0xdedede
DIE_COLOUR = 0x000000
PARTITION_COLOUR = 0x1a3c8c
MEMORY_FILL = 0xf6d7a7
MEMORY_FRAME = 0xa0522d
TEXT_COLOUR = 0x202020
OUTSIDE_COLOUR = 0xff0000
SPARE_COLOUR = 0x00a000
SPARE_MARK = 3

# KLayout's bitmap font, which keeps its size in pixels at any scale
FONT_SIZE = 1
CHAR_WIDTH = 9
LINE_HEIGHT = 14

# Other sizes in pixels
BAR_DEPTH = 5
BAR_GAP = 2
MIN_BAR = 6
LABEL_GAP = 5
ROW_GAP = 2
EDGE_PAD = 4


def progress(text):
    print(f"gds_picture: {text}", flush=True)


def text_size(string):
    lines = string.split("\n")
    return max(len(line) for line in lines) * CHAR_WIDTH, len(lines) * LINE_HEIGHT


# LEF sizes and the DEF's die, instances and ports
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, masters, sizes):
    with open(path) as source:
        text = source.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = db.DBox(*(int(value) / units for value in corners.groups()))

    # Placed instances of the wanted masters
    components = []
    for entry in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", def_section(text, "COMPONENTS")):
        name, master, rest = entry.groups()
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in masters):
            continue
        if master not in sizes:
            sys.exit(f"gds_picture: no LEF gives the size of {master}")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(place.group(1)) / units, int(place.group(2)) / units
        components.append({"name": name.replace("\\", ""), "master": master,
                           "box": db.DBox(left, bottom, left + width, bottom + height)})

    # Signal ports and the die edge that each lies on
    ports = []
    for entry in re.finditer(r"-\s+(\S+)([^;]*);", def_section(text, "PINS")):
        name, rest = entry.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        edge = min((x - die.left, "west"), (die.right - x, "east"),
                   (y - die.bottom, "south"), (die.top - y, "north"))[1]
        ports.append({"name": name.replace("\\", ""), "direction": direction.lower(), "x": x, "y": y, "edge": edge})
    return design, die, components, ports


# Spare clusters by instance name, each at the mean of its cells' origins
def spare_clusters(path, pattern):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cells = {}
    for entry in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", def_section(text, "COMPONENTS")):
        name, _, rest = entry.groups()
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        cluster = re.search(r"_c(\d+)_", name)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not cluster or not place:
            sys.exit(f"gds_picture: spare {name} has no cluster number or no place")
        cells.setdefault(cluster.group(1), []).append((int(place.group(1)) / units, int(place.group(2)) / units))
    return [db.DPoint(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for points in cells.values()]


# Memories at any depth of the GDS, by master name
def memory_boxes(layout, patterns, sizes):
    # A memory is a cell that matches a pattern and has a LEF of its own
    targets = [cell.cell_index() for cell in layout.each_cell() if cell.name in sizes
               and any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)]
    boxes = []
    if not targets:
        return boxes
    found = db.RecursiveInstanceIterator(layout, layout.top_cell())
    found.targets = targets
    found.all_targets_enabled = False
    while not found.at_end():
        cell = found.inst_cell()
        box = cell.bbox().transformed(found.trans() * found.inst_trans())
        boxes.append({"master": cell.name, "box": box.to_dtype(layout.dbu)})
        found.next()
    return boxes


def outside_die(layout, die):
    # Shapes beyond the DEF's die are a layout fault, so they are named and drawn in red
    top = layout.top_cell()
    limit = die.enlarged(layout.dbu, layout.dbu)
    outside = db.Region()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or limit.contains(box.p1) and limit.contains(box.p2):
            continue
        beyond = db.Region(top.begin_shapes_rec(index)) - db.Region(die.to_itype(layout.dbu))
        progress(f"WARNING: layer {layout.get_info(index)} reaches {box}, outside the die {die},"
                 f" with {beyond.count()} shapes")
        outside += beyond
    if outside.is_empty():
        progress(f"every shape of the GDS lies within the die {die}")
    return outside


# Ports grouped by name and edge
def group_ports(design, ports):
    table = PORT_GROUPS.get(design, [])
    groups = {}
    for port in ports:
        label, colour = "other", UNGROUPED_COLOUR
        for number, (pattern_label, pattern) in enumerate(table):
            match = re.search(pattern, port["name"])
            if match:
                label = pattern_label.format(*match.groups())
                colour = GROUP_COLOURS[number % len(GROUP_COLOURS)]
                break
        else:
            progress(f"port {port['name']} is in no group")
        group = groups.setdefault((label, port["edge"]), {"label": label, "edge": port["edge"],
                                                          "colour": colour, "ports": []})
        group["ports"].append(port)
    for group in groups.values():
        along = [port["x"] if group["edge"] in ("north", "south") else port["y"] for port in group["ports"]]
        group["span"] = (min(along), max(along))
        directions = "/".join(sorted({port["direction"] for port in group["ports"]}))
        count = len(group["ports"])
        progress(f"{group['edge']} edge, {group['label'].replace(chr(10), ' ')}: {count} port{'s' if count > 1 else ''}"
                 f" ({directions}) from {group['span'][0]:.1f} to {group['span'][1]:.1f} um")
    return list(groups.values())


def plan_bars(groups, um_per_px):
    # Ports a few pixels apart share one bar, and overlapping groups go on tracks side by side
    half = MIN_BAR / 2 * um_per_px
    ends = []
    for group in sorted(groups, key=lambda item: item["span"]):
        group["bars"] = []
        along = sorted(port["x"] if group["edge"] in ("north", "south") else port["y"] for port in group["ports"])
        for position in along:
            if group["bars"] and position - half <= group["bars"][-1][1] + BAR_GAP * um_per_px:
                group["bars"][-1][1] = position + half
            else:
                group["bars"].append([position - half, position + half])
        low, high = group["bars"][0][0], group["bars"][-1][1]
        for number, end in enumerate(ends):
            if low > end + BAR_GAP * um_per_px:
                group["track"] = number
                ends[number] = high
                break
        else:
            group["track"] = len(ends)
            ends.append(high)
    return BAR_GAP + len(ends) * (BAR_DEPTH + BAR_GAP) + LABEL_GAP if groups else 0


def spread(items, low, high):
    # Push overlapping labels apart along a side edge, keeping them within bounds
    items.sort(key=lambda item: item["at"])
    for previous, item in zip(items, items[1:]):
        item["at"] = max(item["at"], previous["at"] + (previous["height"] + item["height"]) / 2 + LABEL_GAP)
    limit = high
    for item in reversed(items):
        item["at"] = min(item["at"], limit - item["height"] / 2)
        limit = item["at"] - item["height"] / 2 - LABEL_GAP
    if items and items[0]["at"] - items[0]["height"] / 2 < low:
        progress("WARNING: the labels of a side edge overlap")
    return max((item["width"] for item in items), default=0)


def stack(items, low, high):
    # Put each label of a top or bottom edge on the first row where it overlaps no other
    rows = []
    for item in sorted(items, key=lambda item: item["at"]):
        left = min(max(item["at"] - item["width"] / 2, low), high - item["width"])
        item["at"] = left + item["width"] / 2
        for number, row in enumerate(rows):
            if all(left > right + LABEL_GAP or left + item["width"] + LABEL_GAP < start for start, right in row):
                break
        else:
            number = len(rows)
            rows.append([])
        rows[number].append((left, left + item["width"]))
        item["row"] = number
    heights = [max(item["height"] for item in items if item["row"] == number) for number in range(len(rows))]
    for item in items:
        item["depth"] = sum(heights[:item["row"]]) + item["row"] * ROW_GAP + item["height"] / 2
    return sum(heights) + max(0, len(rows) - 1) * ROW_GAP


def plan_edge(edge, groups, um_per_px, bounds):
    # Bars and labels of one edge, and the margin that they take in pixels
    on_edge = [group for group in groups if group["edge"] == edge]
    bars = plan_bars(on_edge, um_per_px)
    items = []
    for group in on_edge:
        width, height = text_size(group["label"])
        items.append({"group": group, "width": width, "height": height,
                      "at": (group["bars"][0][0] + group["bars"][-1][1]) / 2 / um_per_px})
    if edge in ("north", "south"):
        labels = stack(items, *bounds)
    else:
        labels = spread(items, *bounds)
    return {"groups": on_edge, "items": items, "bars": bars, "margin": bars + labels + EDGE_PAD}


def main():
    parser = argparse.ArgumentParser(description="Layout picture with outlines and pin sides")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF that gives the size of a partition or memory")
    parser.add_argument("--partition", action="append", default=[], help="master name of a partition")
    parser.add_argument("--memory", action="append", default=[], help="master name pattern of a memory")
    parser.add_argument("--spare", help="instance name pattern of the spare cells, marked by cluster")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    # Read the DEF and the GDS
    sizes = read_lef_sizes(arguments.lef)
    progress(f"reading {arguments.def_file}")
    design, die, components, ports = read_def(arguments.def_file, arguments.partition + arguments.memory, sizes)
    partitions = [item for item in components if item["master"] in arguments.partition]
    named_memories = [item for item in components if item["master"] not in arguments.partition]
    progress(f"{design}: die {die.width():.2f} x {die.height():.2f} um, {len(partitions)} partitions,"
             f" {len(named_memories)} memories and {len(ports)} signal ports in the DEF")
    progress(f"reading {arguments.gds}")
    view = lay.LayoutView()
    view.load_layout(arguments.gds, 0)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top.name != design:
        sys.exit(f"gds_picture: the GDS holds {top.name}, the DEF {design}")
    outside = outside_die(layout, die)
    memories = memory_boxes(layout, arguments.memory, sizes)
    progress(f"{len(memories)} memories at every depth of the GDS")

    # Scale the die to the width that the side margins leave, then plan the top and bottom edges
    groups = group_ports(design, ports)
    um_per_px = die.width() / arguments.width
    for _ in range(2):
        sides = {edge: plan_edge(edge, groups, um_per_px, (die.bottom / um_per_px, die.top / um_per_px))
                 for edge in ("west", "east")}
        um_per_px = die.width() / (arguments.width - sides["west"]["margin"] - sides["east"]["margin"])
    bounds = (die.left / um_per_px - sides["west"]["margin"] + EDGE_PAD,
              die.right / um_per_px + sides["east"]["margin"] - EDGE_PAD)
    edges = dict(sides, **{edge: plan_edge(edge, groups, um_per_px, bounds) for edge in ("north", "south")})
    title = f"{design}  {die.width():.2f} x {die.height():.2f} um"
    spares = spare_clusters(arguments.def_file, arguments.spare) if arguments.spare else []
    if arguments.spare:
        if not spares:
            sys.exit(f"gds_picture: no spare cell matches {arguments.spare}")
        title += f", {len(spares)} spare clusters in green"
        progress(f"{len(spares)} spare clusters")
    header = LINE_HEIGHT + EDGE_PAD
    picture_height = int(round(die.height() / um_per_px + edges["north"]["margin"] + header + edges["south"]["margin"]))
    frame = db.DBox(die.left - edges["west"]["margin"] * um_per_px, die.bottom - edges["south"]["margin"] * um_per_px,
                    die.right + edges["east"]["margin"] * um_per_px, die.top + (edges["north"]["margin"] + header) * um_per_px)
    progress(f"{arguments.width} x {picture_height} pixels at {um_per_px:.2f} um a pixel")

    # Layers of the picture, each drawn over the ones before it
    styles = {}

    # Labels take the colour of their layer, and a frame width of 0 keeps the text origin unmarked
    def style(name, fill, frame_colour, width=0, hollow=False):
        info = db.LayerInfo(1000 + len(styles), 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        styles[name] = (layout.layer(info), properties)

    colours = sorted({group["colour"] for group in groups})
    style("memory", MEMORY_FILL, MEMORY_FRAME, 1)
    style("partition", 0, PARTITION_COLOUR, 2, hollow=True)
    style("die", 0, DIE_COLOUR, 2, hollow=True)
    style("spare", SPARE_COLOUR, SPARE_COLOUR)
    for colour in colours:
        style(colour, colour, colour)
    style("backing", 0xffffff, 0xffffff)
    style("text", TEXT_COLOUR, TEXT_COLOUR)
    style("outside", OUTSIDE_COLOUR, OUTSIDE_COLOUR)

    def draw(name, shape):
        top.shapes(styles[name][0]).insert(shape)

    def label(name, string, centre, backing=False):
        if backing:
            width, height = text_size(string)
            draw("backing", db.DBox(centre, centre).enlarged((width / 2 + 3) * um_per_px, (height / 2 + 1) * um_per_px))
        text = db.DText(string, db.DTrans(centre.x, centre.y))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        draw(name, text)

    # Die, title, partitions and memories
    draw("die", die)
    draw("outside", outside)
    label("text", title, db.DPoint(frame.left + (EDGE_PAD + text_size(title)[0] / 2) * um_per_px,
                                   frame.top - (EDGE_PAD + LINE_HEIGHT / 2) * um_per_px))
    for memory in memories:
        box = memory["box"]
        draw("memory", box)
        size = re.search(r"_(\d+x\d+)_", memory["master"])
        size = size.group(1) if size else memory["master"]
        names = [item["name"] for item in named_memories
                 if abs(item["box"].left - box.left) < 1 and abs(item["box"].top - box.top) < 1]
        choices = [f"{names[0]}\n{memory['master']}", f"{names[0]}\nSRAM {size}"] if names else []
        for string in choices + [f"SRAM {size}", size]:
            width, height = text_size(string)
            if width + 6 <= box.width() / um_per_px and height <= box.height() / um_per_px:
                label("text", string, box.center())
                break
    for partition in partitions:
        box = partition["box"]
        draw("partition", box)
        string = f"{partition['master']}\n{partition['name']}"
        label("text", string, db.DPoint(box.center().x, box.top - (text_size(string)[1] / 2 + 10) * um_per_px),
              backing=True)

    for centre in spares:
        draw("spare", db.DBox(centre, centre).enlarged(SPARE_MARK * um_per_px, SPARE_MARK * um_per_px))

    # Port bars on each edge, with their labels beyond them
    for edge, plan in edges.items():
        horizontal = edge in ("north", "south")
        outward = 1 if edge in ("north", "east") else -1
        base = {"north": die.top, "south": die.bottom, "west": die.left, "east": die.right}[edge]
        for group in plan["groups"]:
            inner = base + outward * (BAR_GAP + group["track"] * (BAR_DEPTH + BAR_GAP)) * um_per_px
            outer = inner + outward * BAR_DEPTH * um_per_px
            for low, high in group["bars"]:
                draw(group["colour"], db.DBox(low, inner, high, outer) if horizontal else db.DBox(inner, low, outer, high))
        for item in plan["items"]:
            if horizontal:
                away = base + outward * (plan["bars"] + item["depth"]) * um_per_px
                centre = db.DPoint(item["at"] * um_per_px, away)
            else:
                away = base + outward * (plan["bars"] + item["width"] / 2) * um_per_px
                centre = db.DPoint(away, item["at"] * um_per_px)
            label(item["group"]["colour"], item["group"]["label"], centre)

    # Draw the background and the picture's layers, without the GDS's own labels
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.clear_layers()
    background = lay.LayerPropertiesNode()
    background.source = f"{BACKGROUND_LAYER}@1"
    background.fill_color = BACKGROUND_COLOUR
    background.frame_color = BACKGROUND_COLOUR
    background.dither_pattern = 0
    for properties in [background] + [properties for _, properties in styles.values()]:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(arguments.png, arguments.width, picture_height, 0, 1, 0, frame, False)
    progress(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()

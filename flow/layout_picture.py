# Floorplan picture

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = (
    ("u_ingress", "ingress", "#3b6fb6"),
    ("u_ctrl", "control", "#2e8b57"),
    ("u_replay", "replay", "#9b4f96"),
    ("u_primary", "primary egress", "#e08a1e"),
    ("u_alternate", "alternate egress", "#c8342b"),
    ("", "registers, crossings", "#2aa7c9"),
)
UNKNOWN_COLOR = "#9a9a9a"
DENSITY_STEPS = (0.25, 0.5, 0.75)
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")
FANOUT_LIMIT = 24
DBU = 0.001


def say(message):
    print(f"layout-picture: {message}", flush=True)


def fail(message):
    print(f"layout-picture: FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    """Size and class of every LEF macro."""
    sizes, classes = {}, {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    classes[master] = words[1].rstrip(";")
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    """Die, rows, placed components and the instances on each signal net of modest fanout."""
    die = None
    rows = []
    components = []
    nets = []
    scale = 1000.0
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [float(value) / scale for value in re.findall(r"-?\d+", text)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif text.startswith("ROW "):
                    words = text.split()
                    rows.append((float(words[3]) / scale, float(words[4]) / scale, int(words[7]),
                                 float(words[11]) / scale))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement.strip(), ""
            if section == "components":
                placed = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if placed:
                    name, master, x, y, orient = placed.groups()
                    components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
            else:
                connections = body.split(" + ")[0]
                instances = [instance.replace("\\", "") for instance, _ in
                             re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if instance != "PIN"]
                if 1 < len(instances) <= FANOUT_LIMIT:
                    nets.append(instances)
    if die is None or not rows or not components:
        fail(f"{path}: no DIEAREA, ROW or placed COMPONENTS")
    return die, rows, components, nets


def unit_of(name):
    prefix = name.split(".")[0] if "." in name else ""
    if not prefix.startswith("u_"):
        return None
    known = [key for key, _, _ in UNITS if key == prefix]
    return known[0] if known else ""


def spread_units(units, nets, rounds=30):
    """Give each unnamed cell the unit that most of its net neighbours have, a round at a time."""
    neighbours = collections.defaultdict(list)
    for instances in nets:
        for instance in instances:
            neighbours[instance].extend(other for other in instances if other != instance)
    for _ in range(rounds):
        found = {}
        for name, others in neighbours.items():
            if name not in units or units[name] is not None:
                continue
            votes = collections.Counter(units[other] for other in others if units.get(other) is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)


def faded(color, share):
    red, green, blue = (int(color[k:k + 2], 16) for k in (1, 3, 5))
    red, green, blue = (round(255 - share * (255 - value)) for value in (red, green, blue))
    return (red << 16) | (green << 8) | blue


def ring(box, width):
    outer = db.Region(db.Box.from_dbox(box.enlarged(width, width).transformed(db.DCplxTrans(1 / DBU))))
    return outer - db.Region(db.Box.from_dbox(box.transformed(db.DCplxTrans(1 / DBU))))


def label(shapes, words, x, y, centre=True):
    text = db.DText(words, db.DTrans(db.DVector(x, y)))
    text.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF: macros by "
                                                 "name, cells shaded by unit and density, no wires.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=400, help="pixels")
    parser.add_argument("--caption", default="")
    parser.add_argument("--tile", type=float, default=2.16, help="shading tile, um")
    args = parser.parse_args()

    # Read the layout
    if not os.path.isfile(args.def_file):
        fail(f"missing {args.def_file}")
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        fail(f"no LEF files in {args.lef_dir}")
    sizes, classes = read_lef(lefs)
    say(f"reading {args.def_file}")
    die, rows, components, nets = read_def(args.def_file)
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    macros = [item for item in components if classes.get(item[1]) == "BLOCK"]
    cells = [item for item in components
             if classes.get(item[1]) != "BLOCK" and not item[1].startswith(SKIPPED_MASTERS)]
    if not macros:
        fail(f"{args.def_file} places no macro")
    say(f"{len(cells)} cells, {len(macros)} macros, {len(nets)} nets of up to {FANOUT_LIMIT} pins")

    # Take each cell's unit from its name, else from its neighbours
    units = {name: unit_of(name) for name, _, _, _, _ in cells}
    named = sum(unit is not None for unit in units.values())
    spread_units(units, nets)
    known = sum(unit is not None for unit in units.values())
    say(f"units: {named} cells by name, {known - named} by their nets, {len(cells) - known} left grey")

    # Sum cell area per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    for name, master, x, y, _ in cells:
        width, height = sizes[master]
        tiles[(int((x + width / 2) // args.tile), int((y + height / 2) // args.tile))][units[name]] += width * height

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame=None, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, width))
        return top.shapes(index)

    # Shade each tile by its neighbourhood's main unit, lighter where the tile holds fewer cells
    colors = {key: color for key, _, color in UNITS}
    colors[None] = UNKNOWN_COLOR
    shading = collections.defaultdict(db.Region)
    step = round(args.tile / DBU)
    for (column, row), areas in tiles.items():
        nearby = collections.Counter()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                nearby.update(tiles.get((column + dx, row + dy), {}))
        density = sum(areas.values()) / (args.tile * args.tile)
        level = sum(density > limit for limit in DENSITY_STEPS)
        box = db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
        shading[(nearby.most_common(1)[0][0], level)].insert(box)
    for (unit, level), region in sorted(shading.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        layer(faded(colors[unit], 0.3 + 0.7 * level / len(DENSITY_STEPS))).insert(region.merged())

    # Outline the die and the core
    x0, y0, x1, y1 = die
    row_pitch = sorted({row[1] for row in rows})
    row_height = row_pitch[1] - row_pitch[0] if len(row_pitch) > 1 else 0
    core = db.DBox(min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    layer(0x808080).insert(ring(core, 0.35))
    layer(0x202020).insert(ring(db.DBox(x0, y0, x1, y1), 0.6))

    # Name the macros by bank and role
    macro_shapes = layer(0xd4d4d4, 0x202020)
    # A frame on the text layer would also mark each text's origin with a dot
    names = layer(0x101010, width=0)
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_shapes.insert(db.DBox(x, y, x + width, y + height))
        bank = re.search(r"gen_bank\[(\d+)\]", name)
        lane = re.search(r"gen_lane\[(\d+)\]", name)
        role = (f"L{lane.group(1)}" if lane else "desc" if "descriptor" in name
                else "chk" if "check" in name else master)
        if bank:
            label(names, f"B{bank.group(1)}", x + width / 2, y + height / 2 + 2.6)
        label(names, role, x + width / 2, y + height / 2 - 2.6)

    # Add the legend and the caption below the die
    legend_height = 48.0
    swatch = 5.0
    column_width = (x1 - x0) / 2
    for index, (_, text, color) in enumerate(UNITS):
        left = x0 + 2 + (index % 2) * column_width
        middle = y0 - 8.0 - (index // 2) * 8.0
        layer(int(color[1:], 16)).insert(db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
        label(names, text, left + swatch + 2.0, middle, centre=False)
    label(names, "SRAMs: B bank, L lane, chk check bits", x0 + 2, y0 - 32.0, centre=False)
    if args.caption:
        label(names, args.caption, x0 + 2, y0 - 40.0, centre=False)

    # Render the die across the full width
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-visible", "true"), ("text-font", "0"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    for index, fill, frame, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    margin = 1.5
    target = db.DBox(x0 - margin, y0 - legend_height, x1 + margin, y1 + margin)
    height = round(args.width * target.height() / target.width())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    # Render without oversampling, which would shrink the bitmap font's labels to a third
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0, target, False)
    if not os.path.isfile(args.out):
        fail(f"no picture written to {args.out}")
    say(f"wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()

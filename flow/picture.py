#!/usr/bin/env python3
# ============================================================================
# picture.py
# Placement picture with cells coloured by unit
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units, pin groups and colours
# ----------------------------------------------------------------------------

STORE_COLOUR = 0x7E57C2

# First match wins. Cells that match none are drawn as other cells.
UNITS = [
    ("ingress",           r"u_ingress\.",                  0x0072B2),
    ("retention store",   r"u_store\.",                    STORE_COLOUR),
    ("ack decoders",      r"u_control\.gen_decoder",       0xE69F00),
    ("bitmap and window", r"u_control\.u_(bitmap|window)", 0xF0E442),
    ("resend arbiter",    r"u_control\.u_arbiter",         0xD62728),
    ("egress",            r"u_egress\.",                   0x009E73),
    ("clock mux",         r"u_clock_mux\.",                0xE377C2),
    ("ring node",         r"u_ring_node\.",                0x8C564B),
    ("port registers",    r"u_port_regs\.",                0x56B4E9),
]
OTHER_NAME   = "other cells"
OTHER_COLOUR = 0xC8C8C8
MARK_NAME    = "ECO 1 gates"
MARK_COLOUR  = 0xE0001B

# The fab_, ack_ and eg_ pins take the colour of the unit that they serve.
PIN_GROUPS = [
    ("fab_ (west)",                     r"fab_|port_clk_west",            0x0072B2),
    ("ack_ (east)",                     r"ack_",                          0xE69F00),
    ("eg_ (east)",                      r"eg_|port_clk_east",             0x009E73),
    ("ring_, clocks,\nresets (south)",  r"ring_|pll_|rate_sel|.*rst_n",   0x000000),
    ("scan_ (north)",                   r"scan_",                         0x808080),
]

LEFT_OUT    = re.compile(r"FILLER|TAP_|PHY_")
FLAT_NAME   = re.compile(r"_\d+_$")
DIE_FILL    = 0xF4F4F4
TEXT_COLOUR = 0x000000

# Nets with more cells than this carry no unit votes (clocks, resets, scan
# enable and wide selects would otherwise join unrelated units).
VOTE_FANOUT = 16

# Picture geometry in pixels
PIN_LENGTH_PX  = 7
PIN_WIDTH_PX   = 2
MARGIN_PX      = 12
LEGEND_PX      = 166
SWATCH_PX      = 9
LINE_PX        = 14


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--mark", action="append", help="cells whose names start with this are drawn apart")
    parser.add_argument("--ring-um", type=float, default=0.0, help="side of a frame drawn round each marked cell")
    parser.add_argument("--mark-name", default=MARK_NAME, help="legend entry of the marked cells")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_masters(names):
    sizes = {}
    blocks = set()
    for name in names:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, blocks


def statements(lines):
    """Join the lines of a DEF section into statements that end in ';'."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    if words:
        raise ValueError(f"unterminated DEF statement: {' '.join(words[:8])}")


def unescape(name):
    return name.replace("\\", "")


def read_def(name):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": []}
    section = None
    declared = {}
    buffer = []
    connections = False
    with open(name) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            # Section boundaries
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section.lower()] = int(words[1])
                    buffer = []
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    if len(words) != 10:
                        raise ValueError("DIEAREA is not a rectangle")
                    design["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
                continue
            if words[:2] == ["END", section]:
                parse_section(design, section, buffer)
                section = None
                continue

            # Only the connections of a net are kept, not its wiring.
            if section == "NETS":
                if words[0] == "-":
                    buffer.append(["-"])
                    connections = True
                    words = words[1:]
                if connections:
                    for word in words:
                        if word in ("+", ";"):
                            connections = False
                            break
                        buffer[-1].append(word)
            else:
                buffer.append(line)

    for key in ("units", "die"):
        if design[key] is None:
            raise ValueError(f"no {key.upper()} in {name}")
    # Power pins are dropped on reading, so pins may fall short of the count.
    for key in ("components", "pins", "nets"):
        if key not in declared:
            raise ValueError(f"no {key.upper()} in {name}")
        if len(design[key]) != declared[key] and key != "pins":
            raise ValueError(f"{key.upper()} declares {declared[key]}, read {len(design[key])}")
    if not design["pins"]:
        raise ValueError(f"no signal pins in {name}")
    return design


def parse_section(design, section, buffer):
    if section == "COMPONENTS":
        for words in statements(buffer):
            place = next((index for index, word in enumerate(words)
                          if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                raise ValueError(f"unplaced component {words[1]}")
            x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
            design["components"].append((unescape(words[1]), words[2], x, y, orient))

    elif section == "PINS":
        for words in statements(buffer):
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            layer = words.index("LAYER")
            place = next(index for index, word in enumerate(words)
                         if word in ("PLACED", "FIXED", "COVER"))
            shape = [int(words[layer + index]) for index in (3, 4, 7, 8)]
            origin = (int(words[place + 2]), int(words[place + 3]))
            if words[place + 5] != "N":
                raise ValueError(f"pin {words[1]} is not in orientation N")
            design["pins"].append((words[1], shape, origin))

    elif section == "NETS":
        for words in buffer:
            name = words[1]
            cells = [unescape(words[index + 1]) for index in range(2, len(words) - 2)
                     if words[index] == "(" and words[index + 1] != "PIN"]
            design["nets"].append((name, cells))


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

def classify(design):
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    unit_of = {}
    flat = set()
    for name, *_ in design["components"]:
        if LEFT_OUT.match(name):
            continue
        unit = next((unit for unit, pattern in patterns if pattern.match(name)), None)
        if unit:
            unit_of[name] = unit
        elif FLAT_NAME.match(name):
            flat.add(name)

    found = set(unit_of.values())
    missing = [name for name, _, _ in UNITS if name not in found]
    if missing:
        raise ValueError(f"no cells of {', '.join(missing)}")
    return unit_of, flat


# Synthesis flattens the design, so only registers and kept cells carry their
# unit in the name. Every other logic cell takes the unit that most of its
# nearest named neighbours belong to, which can misplace a few cells where
# two units meet.
def spread_units(design, unit_of, flat):
    nets_of = defaultdict(list)
    for index, (_, cells) in enumerate(design["nets"]):
        if len(cells) <= VOTE_FANOUT:
            for cell in cells:
                nets_of[cell].append(index)

    order = {name: rank for rank, (name, _, _) in enumerate(UNITS)}
    assigned = dict(unit_of)
    frontier = list(unit_of)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for net in nets_of[cell]:
                for other in design["nets"][net][1]:
                    if other in flat and other not in assigned:
                        votes[other][assigned[cell]] += 1
        frontier = []
        for cell, count in votes.items():
            assigned[cell] = max(count, key=lambda unit: (count[unit], -order[unit]))
            frontier.append(cell)
    return assigned


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def cell_box(size, x, y, orient, units):
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    raise ValueError(f"pin {name} is in no pin group")


def main():
    arguments = parse_arguments()
    sizes, blocks = read_lef_masters(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    die = db.Box(*design["die"])
    unit_of, flat = classify(design)
    assigned = spread_units(design, unit_of, flat)

    # Scale
    die_px = arguments.width - LEGEND_PX - 2 * MARGIN_PX
    dbu_per_px = die.width() / die_px
    height = round(die.height() / dbu_per_px) + 2 * MARGIN_PX
    view_box = db.Box(die.left - round(MARGIN_PX * dbu_per_px),
                      die.bottom - round(MARGIN_PX * dbu_per_px),
                      die.left + round((arguments.width - MARGIN_PX) * dbu_per_px),
                      die.bottom + round((height - MARGIN_PX) * dbu_per_px))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    colours = []

    def layer(colour, frame=None, hollow=False):
        colours.append((colour, colour if frame is None else frame, 1 if hollow else 0))
        return top.shapes(layout.layer(len(colours), 0))

    # Die and cells
    layer(DIE_FILL).insert(die)
    other_shapes = layer(OTHER_COLOUR)
    unit_shapes = {name: layer(colour) for name, _, colour in UNITS}
    macro_shapes = {name: layer(colour, 0x000000) for name, _, colour in UNITS}

    marked_shapes = layer(MARK_COLOUR) if arguments.mark else None
    ring_shapes = layer(MARK_COLOUR, MARK_COLOUR, True) if arguments.mark and arguments.ring_um else None

    counts = defaultdict(Counter)
    for name, master, x, y, orient in design["components"]:
        if LEFT_OUT.match(name):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        box = cell_box(sizes[master], x, y, orient, units)
        unit = assigned.get(name)
        if arguments.mark and name.startswith(tuple(arguments.mark)):
            marked_shapes.insert(box)
            counts["marked"]["cells"] += 1
            if ring_shapes is not None:
                half = round(arguments.ring_um * units / 2)
                centre = box.center()
                ring_shapes.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        elif unit is None:
            other_shapes.insert(box)
            counts[OTHER_NAME]["unnamed" if name in flat else "named"] += 1
        elif master in blocks:
            macro_shapes[unit].insert(box)
            counts[unit]["macro"] += 1
        else:
            unit_shapes[unit].insert(box)
            counts[unit]["named" if name in unit_of else "by nets"] += 1

    layer(0x000000, hollow=True).insert(die)

    # Pins
    # Pin shapes are a few tens of nanometres, so each is drawn as a tick that
    # reaches out from its edge into the margin.
    pin_shapes = [layer(colour) for _, _, colour in PIN_GROUPS]
    length = round(PIN_LENGTH_PX * dbu_per_px)
    for name, shape, (x, y) in design["pins"]:
        box = db.Box(x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        center = box.center()
        box = box.enlarged(max(0, round(PIN_WIDTH_PX * dbu_per_px / 2) - box.width() // 2),
                           max(0, round(PIN_WIDTH_PX * dbu_per_px / 2) - box.height() // 2))
        if center.x <= die.left + length:
            tick = db.Box(die.left - length, box.bottom, die.left, box.top)
        elif center.x >= die.right - length:
            tick = db.Box(die.right, box.bottom, die.right + length, box.top)
        elif center.y <= die.bottom + length:
            tick = db.Box(box.left, die.bottom - length, box.right, die.bottom)
        elif center.y >= die.top - length:
            tick = db.Box(box.left, die.top, box.right, die.top + length)
        else:
            raise ValueError(f"pin {name} is not on the die edge")
        group = pin_group(name)
        pin_shapes[group].insert(tick)
        counts["pins"][PIN_GROUPS[group][0].replace("\n", " ")] += 1

    # Legend
    # The viewer marks the origin of every text with a dot, which a small box
    # in the background colour covers.
    text_shapes = layer(TEXT_COLOUR)
    origin_shapes = layer(0xFFFFFF)
    x_swatch = die.right + round((MARGIN_PX + 8) * dbu_per_px)
    y_line = die.top

    def legend_line(text, colour=None, frame=None, indent=False):
        nonlocal y_line
        swatch = round(SWATCH_PX * dbu_per_px)
        if colour is not None:
            layer(colour, frame).insert(db.Box(x_swatch, y_line - swatch, x_swatch + swatch, y_line))
        if colour is not None or indent:
            x_text = x_swatch + round((SWATCH_PX + 5) * dbu_per_px)
        else:
            x_text = x_swatch
        label = db.Text(text, db.Trans(db.Vector(x_text, y_line - swatch // 2)))
        label.valign = db.VAlign.VAlignCenter
        text_shapes.insert(label)
        origin = db.Box(-1, -1, 1, 1) * round(1.2 * dbu_per_px)
        origin_shapes.insert(origin.moved(label.trans.disp))
        y_line -= round(LINE_PX * dbu_per_px)

    legend_line("Units")
    legend_line("SRAM macro", STORE_COLOUR, 0x000000)
    for name, _, colour in UNITS:
        legend_line(name, colour)
    legend_line(OTHER_NAME, OTHER_COLOUR)
    if arguments.mark:
        if not counts["marked"]["cells"]:
            raise ValueError(f"no cell starts with {arguments.mark}")
        legend_line(arguments.mark_name, MARK_COLOUR)
    y_line -= round(LINE_PX * dbu_per_px / 2)
    legend_line("Pins")
    for name, _, colour in PIN_GROUPS:
        lines = name.split("\n")
        legend_line(lines[0], colour)
        for line in lines[1:]:
            legend_line(line, None, indent=True)
    y_line -= round(LINE_PX * dbu_per_px / 2)
    legend_line(f"{die.width() / units:.1f} x {die.height() / units:.1f} um")

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame, pattern) in enumerate(colours, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0,
                                 view_box.to_dtype(layout.dbu), False)
    if not os.path.getsize(arguments.out):
        raise ValueError(f"empty picture {arguments.out}")

    # Summary
    for unit in [name for name, _, _ in UNITS] + [OTHER_NAME, "pins"]:
        detail = ", ".join(f"{kind} {count}" for kind, count in sorted(counts[unit].items()))
        print(f"picture: {unit:<18} {detail}")
    print(f"picture: wrote {arguments.out}, {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())

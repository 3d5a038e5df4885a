# ----------------------------------------------------------------------------
# layout_picture.py : unit and clock pictures of a routed level
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb
import klayout.db as kdb
import klayout.lay as klay

# ----------------------------------------------------------------------------
# Classes of cells
# ----------------------------------------------------------------------------

# Buffers that the layout flow adds, told apart by their instance names.
# Clock load cells drive no net, so the clock class is also found by name.
BUFFER_CLASSES = [
    ("hold buffers",  r"^hold\d+$"),
    ("port buffers",  r"^(input|output)\d+$"),
    ("repeaters",     r"^(wire|place|rebuffer|fanout|load_slew|max_length|split|spine_repeater_|east_spine_|east_channel_)\d*"),
    ("clock buffers", r"^(clkbuf|clkload|clkdelay|delaybuf)_?"),
]

UNITS = {
    "mcw_top": [
        ("crossbar",       r"^u_crossbar\."),
        ("watermark tree", r"^u_watermark\."),
        ("epoch counter",  r"^u_epoch\."),
        ("register port",  r"^u_reg_(core|mgmt)\."),
        ("reset",          r"^u_reset\."),
    ],
    "mcw_part": [
        ("ingress",          r"^u_ingress\."),
        ("bank steering",    r"^u_steer\."),
        ("replicator",       r"^u_replicator\."),
        ("descriptor queue", r"^u_desc_queue\."),
        ("scanner",          r"^u_scanner\."),
        ("free lists",       r"^u_free_list_b[01]\."),
        ("read port",        r"^u_read\."),
        ("in-flight epoch",  r"^u_inflight\."),
        ("registers",        r"^u_regs\."),
        ("BIST",             r"^u_bist\."),
    ],
}

COLOURS = {
    "crossbar":         0x1f77b4,
    "watermark tree":   0xd62728,
    "epoch counter":    0x9467bd,
    "register port":    0x2ca02c,
    "reset":            0x8c564b,
    "ingress":          0x1f77b4,
    "bank steering":    0x8c564b,
    "replicator":       0x2ca02c,
    "descriptor queue": 0xd62728,
    "scanner":          0x9467bd,
    "free lists":       0x17becf,
    "read port":        0xaec7e8,
    "in-flight epoch":  0xff9896,
    "registers":        0x98df8a,
    "BIST":             0xc5b0d5,
    "hold buffers":     0xf7b6d2,
    "port buffers":     0xbcbd22,
    "repeaters":        0xff7f0e,
    "clock buffers":    0x000000,
    "clock gates":      0xe7298a,
    "unattributed":     0xc7c7c7,
}

LAYER_COLOURS = {
    "M1": 0x9edae5,
    "M2": 0x1f77b4,
    "M3": 0x2ca02c,
    "M4": 0xff7f0e,
    "M5": 0xd62728,
    "M6": 0x9467bd,
    "M7": 0x8c564b,
}

OUTLINE_COLOUR = 0x404040
KEEPOUT_COLOUR = 0xe6550d
ROUTE_COLOUR   = 0xc6dbef
SKIPPED_TYPES  = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}
FILL_PATTERNS  = {"solid": 0, "hollow": 1, "hatched": 5}

# Nets wider than this are resets, enables and scan controls, which would
# carry one unit's name into every other.
PROPAGATION_FANOUT = 24
PROPAGATION_ROUNDS = 40


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="draw a routed level by unit and its clock routes")
parser.add_argument("--odb", required=True)
parser.add_argument("--units", help="PNG of the cells by unit")
parser.add_argument("--clock", help="PNG of the clock routes")
parser.add_argument("--routes", default="", help="signal layers drawn faint under the units")
parser.add_argument("--title", default="", help="first line of the legend, naming the run")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--max-kilobytes", type=int, default=300)
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    fail(f"no database {arguments.odb}")

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{arguments.odb} holds no block")
block = chip.getBlock()
level = block.getName()
if level not in UNITS:
    fail(f"no unit table for {level}")
scale = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

unit_patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
buffer_patterns = [(name, re.compile(pattern)) for name, pattern in BUFFER_CLASSES]

macros = []
cells = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() == "BLOCK":
        macros.append(instance)
        continue
    if master.getType() in SKIPPED_TYPES:
        continue
    name = instance.getName()
    unit = next((unit for unit, pattern in unit_patterns if pattern.match(name)), None)
    kind = next((kind for kind, pattern in buffer_patterns if pattern.match(name)), None)
    cells[instance.getId()] = {"instance": instance, "unit": unit, "named": unit is not None, "kind": kind}

# Clock buffers and gates are the cells that drive a clock net
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
for net in clock_nets:
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        cell = cells.get(iterm.getInst().getId())
        if cell is not None:
            master_name = iterm.getInst().getMaster().getName()
            cell["kind"] = "clock gates" if master_name.startswith("ICG") else "clock buffers"

# Neighbours on the signal nets
neighbours = defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [iterm.getInst().getId() for iterm in net.getITerms()]
    members = [member for member in members if member in cells]
    if len(members) < 2 or len(members) > PROPAGATION_FANOUT:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

# Gates that lost their unit's name at synthesis take the unit that most of
# their neighbours have, buffers included, so a unit shows whole.
for _ in range(PROPAGATION_ROUNDS):
    changes = {}
    for identifier, cell in cells.items():
        if cell["unit"] is not None:
            continue
        votes = Counter(cells[other]["unit"] for other in neighbours[identifier] if cells[other]["unit"] is not None)
        if votes:
            changes[identifier] = votes.most_common(1)[0][0]
    if not changes:
        break
    for identifier, unit in changes.items():
        cells[identifier]["unit"] = unit

named = Counter(cell["unit"] for cell in cells.values() if cell["named"])
for unit, _ in UNITS[level]:
    if named[unit] == 0:
        fail(f"no cell of {unit} found by its instance name")


def shown_class(cell):
    if cell["kind"] is not None:
        return cell["kind"]
    return cell["unit"] if cell["unit"] is not None else "unattributed"


shown = Counter(shown_class(cell) for cell in cells.values())
print(f"{level}: {len(cells)} cells, {len(macros)} macros, {len(clock_nets)} clock nets")
for name, count in shown.most_common():
    print(f"  {name:<18}{count:>7}")

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

def micron_box(box):
    return kdb.DBox(box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale)


def new_picture():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(level)
    return layout, top, []


def add_layer(layout, styles, name, colour, fill="solid", width=1):
    index = layout.layer(kdb.LayerInfo(len(styles) + 1, 0, name))
    styles.append({"index": index, "name": name, "colour": colour, "fill": fill, "width": width})
    return index


def wire_shapes(net, layers):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                continue
            layer_name = item.getTechLayer().getName()
            if layer_name in layers:
                shapes.append((layer_name, micron_box(item)))
    return shapes


def draw_frame(layout, top, styles):
    outline = add_layer(layout, styles, "outline", OUTLINE_COLOUR, fill="hollow", width=2)
    labels = add_layer(layout, styles, "labels", OUTLINE_COLOUR, fill="hollow")
    top.shapes(outline).insert(micron_box(die))
    for macro in macros:
        box = micron_box(macro.getBBox())
        top.shapes(outline).insert(box)
        name = macro.getName().replace(".u_macro", "")
        text = kdb.DText(name, kdb.DTrans(box.center()))
        text.halign = kdb.DText.HAlignCenter
        text.valign = kdb.DText.VAlignCenter
        top.shapes(labels).insert(text)
    keepout = add_layer(layout, styles, "keep-out", KEEPOUT_COLOUR, fill="hatched", width=2)
    for blockage in block.getBlockages():
        box = micron_box(blockage.getBBox())
        top.shapes(keepout).insert(box)
        text = kdb.DText("PLL keep-out", kdb.DTrans(box.center()))
        text.halign = kdb.DText.HAlignCenter
        text.valign = kdb.DText.VAlignCenter
        top.shapes(labels).insert(text)
    return labels


def draw_legend(layout, top, styles, labels, entries):
    # The legend sits in a strip below the die, in the die's own units
    width = die.dx() * scale
    columns = 6
    step = width / columns
    swatch = 0.012 * width
    row_height = 1.8 * swatch
    title_height = row_height if arguments.title else 0.0
    if arguments.title:
        text = kdb.DText(arguments.title, kdb.DTrans(kdb.DVector(die.xMin() * scale, die.yMin() * scale - 0.5 * row_height)))
        text.valign = kdb.DText.VAlignCenter
        top.shapes(labels).insert(text)
    for number, (name, colour) in enumerate(entries):
        index = add_layer(layout, styles, f"legend {name}", colour)
        column = number % columns
        row = number // columns
        x = die.xMin() * scale + column * step
        y = die.yMin() * scale - title_height - (row + 1) * row_height
        top.shapes(index).insert(kdb.DBox(x, y, x + swatch, y + 0.6 * row_height))
        text = kdb.DText(name, kdb.DTrans(kdb.DVector(x + 1.4 * swatch, y + 0.3 * row_height)))
        text.valign = kdb.DText.VAlignCenter
        top.shapes(labels).insert(text)
    rows = (len(entries) + columns - 1) // columns
    return title_height + rows * row_height


def save(layout, top, styles, path, legend_height):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#202020")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for style in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(style['index']).layer}/0@1"
        node.name = style["name"]
        node.frame_color = style["colour"]
        node.fill_color = style["colour"]
        node.dither_pattern = FILL_PATTERNS[style["fill"]]
        node.width = style["width"]
        view.insert_layer(view.end_layers(), node)
    view.update_content()

    margin = 0.01 * die.dx() * scale
    area = kdb.DBox(die.xMin() * scale - margin, die.yMin() * scale - legend_height - margin,
                    die.xMax() * scale + margin, die.yMax() * scale + margin)
    height = int(arguments.width * area.height() / area.width())
    view.zoom_box(area)
    view.save_image(path, arguments.width, height)
    if not os.path.isfile(path):
        fail(f"{path} not written")
    kilobytes = os.path.getsize(path) / 1024.0
    print(f"wrote {path}: {arguments.width} x {height} px, {kilobytes:.0f} kB")
    if kilobytes > arguments.max_kilobytes:
        fail(f"{path} is {kilobytes:.0f} kB, above {arguments.max_kilobytes} kB")

# ----------------------------------------------------------------------------
# Units picture
# ----------------------------------------------------------------------------

if arguments.units:
    layout, top, styles = new_picture()
    route_layers = set(arguments.routes.split())
    if route_layers:
        routes = add_layer(layout, styles, "routes", ROUTE_COLOUR)
        for net in block.getNets():
            if net.getSigType() != "SIGNAL":
                continue
            for _, box in wire_shapes(net, route_layers):
                top.shapes(routes).insert(box)
        if top.shapes(routes).is_empty():
            fail(f"{level} has no signal wires on {arguments.routes}")

    order = [unit for unit, _ in UNITS[level]] + ["hold buffers", "port buffers", "repeaters",
                                                    "clock gates", "clock buffers", "unattributed"]
    class_layers = {name: add_layer(layout, styles, name, COLOURS[name]) for name in order}
    for cell in cells.values():
        top.shapes(class_layers[shown_class(cell)]).insert(micron_box(cell["instance"].getBBox()))

    labels = draw_frame(layout, top, styles)
    legend = [(name, COLOURS[name]) for name in order if shown[name] > 0]
    legend += [(f"{name} signal wires", ROUTE_COLOUR) for name in sorted(route_layers)]
    legend_height = draw_legend(layout, top, styles, labels, legend)
    save(layout, top, styles, arguments.units, legend_height)

# ----------------------------------------------------------------------------
# Clock picture
# ----------------------------------------------------------------------------

if arguments.clock:
    if not clock_nets:
        fail(f"{level} has no clock nets")
    layout, top, styles = new_picture()
    wire_layers = {name: add_layer(layout, styles, name, colour) for name, colour in LAYER_COLOURS.items()}
    counts = Counter()
    for net in clock_nets:
        for layer_name, box in wire_shapes(net, wire_layers):
            top.shapes(wire_layers[layer_name]).insert(box)
            counts[layer_name] += 1
    if not counts:
        fail(f"{level} has no routed clock wires")

    # Clock cells are drawn five pixels wide so that each one shows
    marker = 5.0 * die.dx() * scale / arguments.width
    marks = {kind: add_layer(layout, styles, kind, COLOURS[kind], width=2)
             for kind in ("clock gates", "clock buffers")}
    for cell in cells.values():
        if cell["kind"] in marks:
            box = micron_box(cell["instance"].getBBox())
            half = max(marker, box.width(), box.height()) / 2.0
            top.shapes(marks[cell["kind"]]).insert(kdb.DBox(box.center().x - half, box.center().y - half,
                                                            box.center().x + half, box.center().y + half))

    labels = draw_frame(layout, top, styles)
    legend = [(f"{name} wires", LAYER_COLOURS[name]) for name in LAYER_COLOURS if counts[name] > 0]
    legend += [(kind, COLOURS[kind]) for kind in marks if shown[kind] > 0]
    legend_height = draw_legend(layout, top, styles, labels, legend)
    save(layout, top, styles, arguments.clock, legend_height)

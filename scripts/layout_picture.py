# ============================================================================
# layout_picture.py  Draw the units, wires and pins of a layout
# ============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lef=TECH_LEF
#   -rd shapes=SHAPES -rd png=PNG -rd width=PIXELS
# SHAPES is the list of cells, macros and pins that layout_picture.tcl writes.

import collections
import sys

import klayout.db as db
import klayout.lay as lay

settings = {name: globals().get(name, "") for name in ("def", "lef", "shapes", "png", "width")}
missing = [name for name, value in settings.items() if not value]
if missing:
    sys.exit(f"layout_picture: missing settings {', '.join(missing)}")

# Unit colours in legend order
UNITS = {
    "rx_parser":        "#3b7de0",
    "seq_window":       "#f28e2b",
    "task_manager":     "#59a14f",
    "segmenters":       "#e15759",
    "wr_arbiter":       "#b07aa1",
    "response_builder": "#edc948",
    "command_queue":    "#9fe3dc",
    "control_regs":     "#ff9da7",
    "clock_control":    "#9c755f",
}
NEUTRAL      = "#6e6e6e"
NEUTRAL_NAME = "clock tree, repair and unassigned cells"
WIRES        = "#3c4656"
MACRO        = "#202020"
TEXT         = "#e0e0e0"
OTHER_PINS   = "#c8c8c8"

# Pin groups that serve no single unit
GROUPS = {"scan": "scan", "clock": "clk, rst"}

# ---------------------------------------------------------------------------
# Wires from the DEF
# ---------------------------------------------------------------------------

# The cells are read as empty abstracts and the supply nets are left out, so
# only the signal wires remain. A placed design has none.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [settings["lef"]]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_fills = False
layout = db.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()
for instance in list(top.each_inst()):
    instance.delete()

wire_layers = [index for index in layout.layer_indexes()
               if layout.get_info(index).name in ("M2", "M3", "M4", "M5", "M6", "M7")
               and not top.shapes(index).is_empty()]
if not wire_layers:
    print(f"layout_picture: no signal wires in {settings['def']}, so cells and pins only")

# ---------------------------------------------------------------------------
# Cells, macros and pins
# ---------------------------------------------------------------------------

def new_layer():
    return layout.layer(db.LayerInfo(1000 + len(list(layout.layer_indexes())), 0))

cell_layers = {unit: new_layer() for unit in list(UNITS) + ["none"]}
macro_layers = {unit: new_layer() for unit in list(UNITS) + ["none"]}
pin_boxes = collections.defaultdict(list)
pin_votes = collections.defaultdict(collections.Counter)
die = None
with open(settings["shapes"]) as shapes:
    for line in shapes:
        kind, *fields = line.split()
        if kind == "die":
            die = db.Box(*map(int, fields[0:4]))
            micron = int(fields[4])
        elif kind in ("cell", "macro"):
            layers = cell_layers if kind == "cell" else macro_layers
            top.shapes(layers[fields[0]]).insert(db.Box(*map(int, fields[1:5])))
        elif kind == "pin":
            pin_boxes[fields[0]].append(db.Box(*map(int, fields[2:6])))
            pin_votes[fields[0]][fields[1]] += 1
        else:
            sys.exit(f"layout_picture: unknown line in {settings['shapes']}: {line.strip()}")
if die is None or not pin_boxes or abs(layout.dbu * micron - 1) > 1e-9:
    sys.exit(f"layout_picture: no die, no pins or another grid in {settings['shapes']}")

def um(value):
    return int(round(value * micron))

colour_layers = {}

def draw(colour, shape):
    if colour not in colour_layers:
        colour_layers[colour] = new_layer()
    top.shapes(colour_layers[colour]).insert(shape)

# Labels use the viewer's own font, which has a fixed size in pixels
def label(colour, string, x, y, horizontal, vertical):
    text = db.Text(string, db.Trans(um(x), um(y)))
    text.halign = horizontal
    text.valign = vertical
    draw(colour, text)

# Each pin is drawn as a stub outside the die edge, thick enough to show at
# this scale, so a group reads as one bar. A group takes the colour of the
# unit that most of its pins connect to.
stub = um(2.5)
half = um(0.15)
for group, boxes in pin_boxes.items():
    votes = pin_votes[group].copy()
    del votes["none"]
    colour = UNITS[votes.most_common(1)[0][0]] if votes and group not in GROUPS else OTHER_PINS
    runs = collections.defaultdict(list)
    for box in boxes:
        x, y = box.center().x, box.center().y
        if box.left <= die.left:
            runs["west"].append(y)
            draw(colour, db.Box(die.left - stub, y - half, die.left, y + half))
        elif box.right >= die.right:
            runs["east"].append(y)
            draw(colour, db.Box(die.right, y - half, die.right + stub, y + half))
        elif box.top >= die.top:
            runs["north"].append(x)
            draw(colour, db.Box(x - half, die.top, x + half, die.top + stub))
        else:
            runs["south"].append(x)
            draw(colour, db.Box(x - half, die.bottom - stub, x + half, die.bottom))

    # One label a run of pins; a gap of 10 um starts a new run
    name = GROUPS.get(group, f"{group}_")
    for side, positions in runs.items():
        positions.sort()
        start = positions[0]
        for previous, position in zip(positions, positions[1:] + [None]):
            if position is not None and position - previous < um(10):
                continue
            middle = (start + previous) / 2 / micron
            if side == "west":
                label(colour, name, die.left / micron - 3.5, middle, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
            elif side == "east":
                label(colour, name, die.right / micron + 3.5, middle, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
            elif side == "north":
                label(colour, name, middle, die.top / micron + 3.5, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
            else:
                label(colour, name, middle, die.bottom / micron - 3.5, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
            start = position

# ---------------------------------------------------------------------------
# Legend and scale below the die
# ---------------------------------------------------------------------------

left = die.left / micron
top_row = die.bottom / micron - 6.0
row_height = 5.0
column_width = die.width() / micron / 4
entries = list(UNITS.items()) + [(NEUTRAL_NAME, NEUTRAL)]
for number, (name, colour) in enumerate(entries):
    x = left + (number % 4) * column_width
    y = top_row - (number // 4) * row_height
    draw(colour, db.Box(um(x), um(y - 3.0), um(x + 3.0), um(y)))
    label(TEXT, name, x + 4.5, y - 1.5, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)

rows = (len(entries) + 3) // 4
y = top_row - (rows - 1) * row_height
x = die.right / micron - 20.0
draw(TEXT, db.Box(um(x), um(y - 2.0), um(x + 20.0), um(y - 1.0)))
label(TEXT, "20 um", x - 2.0, y - 1.5, db.HAlign.HAlignRight, db.VAlign.VAlignCenter)

# ---------------------------------------------------------------------------
# View and image
# ---------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

def show(index, fill, frame=None, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# Layers later in the list are drawn over earlier ones. The wires lie under
# the cells, where they show in the gaps, the channels and over the macros;
# drawn over the cells, the wires of the upper layers hid the units. Each
# macro gets an outline in its unit's colour over its wires.
for layer in macro_layers.values():
    show(layer, MACRO)
for layer in wire_layers:
    show(layer, WIRES, pattern=1)
for unit, layer in cell_layers.items():
    show(layer, UNITS.get(unit, NEUTRAL))
for unit, layer in macro_layers.items():
    show(layer, MACRO, frame=UNITS.get(unit, NEUTRAL), pattern=1, width=2)
for colour, layer in colour_layers.items():
    show(layer, colour)
view.max_hier()

width = int(settings["width"])
bottom = top_row - rows * row_height
area = db.DBox(left - 14.0, bottom - 1.0, die.right / micron + 14.0, die.top / micron + 9.0)
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(settings["png"], width, height, 0, 2, 0, area, False)
print(f"layout_picture: {settings['png']}, {width} x {height} pixels")

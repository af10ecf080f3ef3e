# ============================================================================
# overview.py : small layout picture of the routed block
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- inputs
STAGE_DEF = os.environ["STAGE_DEF"]
STAGE_PNG = os.environ["STAGE_PNG"]
LEF_DIR   = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"

MEMORIES  = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"]
LEF_FILES = ([f"{LEF_DIR}/asap7_tech_1x_201209.lef"]
             + [f"{LEF_DIR}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
             + [f"{LEF_DIR}/{memory}.lef" for memory in MEMORIES])

# Fill, decaps and taps cover every free site, so only logic cells are drawn.
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Pin groups by port name
PIN_GROUPS = [
    ("HOST",      "host", re.compile(r"^(host_|core_clk$|hif_clk$|core_rst_n$)")),
    ("PORT 0",    "port", re.compile(r"^p0_")),
    ("PORT 1",    "port", re.compile(r"^p1_")),
    ("RING/SCAN", "ring", re.compile(r"^(ring_|scan_)")),
]

# ---------------------------------------------------------------- picture sizes
IMAGE_HEIGHT = 760
MARGIN       = 15.0
TOP_MARGIN   = 4.0
PIN_LENGTH   = 5.0
PIN_WIDTH    = 0.5
TEXT_HEIGHT  = 6.5
TEXT_PAD     = 1.5
EDGE_TOL     = 2.0
CELL_CLOSING = 1.0

# ---------------------------------------------------------------- colours
# Fill and frame of each layer of the picture, drawn in this order.
COLOURS = {
    "die":        (0xf2f2f2, 0x202020),
    "strap":      (0xdcdcdc, 0xdcdcdc),
    "channel":    (0xf0c890, 0xf0c890),
    "centre":     (0xe07b1a, 0xe07b1a),
    "macro":      (0x3c6eb4, 0x1f3f6e),
    "host":       (0x1e9e3c, 0x1e9e3c),
    "port":       (0xc8102e, 0xc8102e),
    "ring":       (0x8a2be2, 0x8a2be2),
    "label_box":  (0xffffff, 0x202020),
    "text":       (0x101010, 0x101010),
    "macro_text": (0xffffff, 0xffffff),
}

# ---------------------------------------------------------------- read the DEF
options = db.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files            = LEF_FILES
config.read_lef_with_def    = False
config.produce_routing      = False
config.produce_via_geometry = False
config.produce_lef_pins     = False
config.produce_obstructions = False

# The kit's LEF macros name a foreign layout. Without one the reader would
# leave every cell empty, so the LEF outlines are taken instead.
config.macro_resolution_mode = 1

source = db.Layout()
source.read(STAGE_DEF, options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox_per_layer(source.find_layer("OUTLINE"))

# ---------------------------------------------------------------- instances
macros = []
cells  = db.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master in MEMORIES:
        macros.append(instance.bbox())
    elif not PHYSICAL_ONLY.match(master):
        cells.insert(instance.bbox())

if len(macros) != 20:
    sys.exit(f"overview: {len(macros)} macros found in {STAGE_DEF}, 20 expected")

# The macro bands are the macros flush with the north and south core edges.
edge = int(EDGE_TOL / dbu)
north = [box for box in macros if die.top - box.top < edge]
south = [box for box in macros if box.bottom - die.bottom < edge]
centre_band = db.Box(die.left, max(box.top for box in south), die.right, min(box.bottom for box in north))

# Cells closer than the closing distance merge, so that a row of cells
# reads as one area at the picture's scale.
closing    = int(CELL_CLOSING / dbu)
cell_count = cells.count()
cells      = cells.sized(closing).sized(-closing)
centre_cells  = cells & db.Region(centre_band)
channel_cells = cells - db.Region(centre_band)

# ---------------------------------------------------------------- power straps
strap_layer = source.find_layer("M9")
straps = db.Region(top.begin_shapes_rec(strap_layer))

# ---------------------------------------------------------------- pins
pins  = {name: db.Region() for name, _, _ in PIN_GROUPS}
sides = {name: collections.Counter() for name, _, _ in PIN_GROUPS}
length = int(PIN_LENGTH / dbu)
half   = int(PIN_WIDTH / dbu) // 2
for layer_name in ("M4.LABEL", "M5.LABEL"):
    layer = source.find_layer(layer_name)
    if layer is None:
        continue
    for shape in top.shapes(layer).each():
        name  = shape.text_string
        point = shape.text_pos
        group = next((group for group, _, pattern in PIN_GROUPS if pattern.match(name)), None)
        if group is None:
            sys.exit("overview: pin " + name + " belongs to no group")

        distance = {
            "west":  point.x - die.left,
            "east":  die.right - point.x,
            "south": point.y - die.bottom,
            "north": die.top - point.y,
        }
        side = min(distance, key=distance.get)
        if side == "west":
            marker = db.Box(die.left - length, point.y - half, die.left, point.y + half)
        elif side == "east":
            marker = db.Box(die.right, point.y - half, die.right + length, point.y + half)
        elif side == "south":
            marker = db.Box(point.x - half, die.bottom - length, point.x + half, die.bottom)
        else:
            marker = db.Box(point.x - half, die.top, point.x + half, die.top + length)
        pins[group].insert(marker)
        sides[group][side] += 1

# ---------------------------------------------------------------- picture layout
picture = db.Layout()
picture.dbu = dbu
sheet  = picture.create_cell("overview")
layers = {role: picture.layer(number, 0) for number, role in enumerate(COLOURS, start=1)}

sheet.shapes(layers["die"]).insert(die)
sheet.shapes(layers["strap"]).insert(straps)
sheet.shapes(layers["channel"]).insert(channel_cells)
sheet.shapes(layers["centre"]).insert(centre_cells)
for box in macros:
    sheet.shapes(layers["macro"]).insert(box)
for group, colour, _ in PIN_GROUPS:
    sheet.shapes(layers[colour]).insert(pins[group])

# ---------------------------------------------------------------- labels
font = db.TextGenerator.default_generator()


def label(text, centre, rotation=0, role="text", boxed=False):
    glyphs = font.text(text, dbu, TEXT_HEIGHT)
    glyphs.move(-glyphs.bbox().center().x, -glyphs.bbox().center().y)
    glyphs.transform(db.Trans(rotation, False, centre.x, centre.y))
    if boxed:
        sheet.shapes(layers["label_box"]).insert(glyphs.bbox().enlarged(int(TEXT_PAD / dbu)))
    sheet.shapes(layers[role]).insert(glyphs)


# Each group's label stands outside its pins, halfway along them.
offset = length + int((TEXT_PAD + TEXT_HEIGHT / 2) / dbu)
for group, _, _ in PIN_GROUPS:
    span = pins[group].bbox().center()
    side = sides[group].most_common(1)[0][0]
    if side == "west":
        label(group, db.Point(die.left - offset, span.y), 1)
    elif side == "east":
        label(group, db.Point(die.right + offset, span.y), 3)
    elif side == "south":
        label(group, db.Point(span.x, die.bottom - offset))
    else:
        label(group, db.Point(span.x, die.top + offset))

# Band names run up the macro of each band nearest the middle of the die.
for band, members in (("NORTH MACRO BAND", north), ("SOUTH MACRO BAND", south)):
    middle = min(members, key=lambda box: abs(box.center().x - die.center().x))
    label(band, middle.center(), 1, "macro_text")
label("CENTRE BAND", db.Point(die.left + centre_band.width() // 3, centre_band.center().y), boxed=True)

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (role, (fill, frame)) in enumerate(COLOURS.items(), start=1):
    properties = lay.LayerPropertiesNode()
    properties.source         = f"{number}/0@1"
    properties.fill_color     = fill
    properties.frame_color    = frame
    properties.dither_pattern = 0
    properties.width          = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

die_um = die.to_dtype(dbu)
frame  = db.DBox(die_um.left - MARGIN, die_um.bottom - MARGIN, die_um.right + MARGIN, die_um.top + TOP_MARGIN)
width  = round(IMAGE_HEIGHT * frame.width() / frame.height())
view.save_image_with_options(STAGE_PNG, width, IMAGE_HEIGHT, 0, 0, 0, frame, False)

counts = ", ".join(f"{group} {pins[group].count()}" for group, _, _ in PIN_GROUPS)
print(f"overview: {len(macros)} macros, {cell_count} logic cells, pins {counts}")
print(f"overview: {width} x {IMAGE_HEIGHT} pixels to {STAGE_PNG}")

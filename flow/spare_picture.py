# ============================================================================
# spare_picture.py : routed layout with its spare cell clusters marked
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

PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Spare cells are named spare_cNN_KIND. A cluster is standard or fast by
# the threshold of its logic cells, since its tie cells are RVT in both.
SPARE_NAME = re.compile(r"^spare_c(\d{2,})_([a-z0-9]+)$")
TIE_KINDS  = ("tiehi", "tielo")
FLAVOURS   = {"R": "standard", "L": "fast"}

# ---------------------------------------------------------------- picture sizes
IMAGE_HEIGHT   = 760
MARGIN         = 15.0
LEGEND_MARGIN  = 24.0
CLUSTER_MARGIN = 1.0
TEXT_HEIGHT    = 6.5
TEXT_PAD       = 1.5
SWATCH         = 6.0
CELL_CLOSING   = 1.0

# ---------------------------------------------------------------- colours
# Fill, frame and frame width in pixels of each layer of the picture,
# drawn in this order.
COLOURS = {
    "die":            (0xf7f7f7, 0x404040, 1),
    "cell":           (0xdcdcdc, 0xdcdcdc, 1),
    "macro":          (0xc5ccd6, 0x98a3b3, 1),
    "standard_frame": (0xfdd0a2, 0xd95f02, 2),
    "fast_frame":     (0xc7e9c0, 0x1b7837, 2),
    "standard":       (0xd95f02, 0xd95f02, 1),
    "fast":           (0x1b7837, 0x1b7837, 1),
    "text":           (0x101010, 0x101010, 1),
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
macros   = []
cells    = db.Region()
clusters = collections.defaultdict(list)
for instance in top.each_inst():
    master = instance.cell.name
    name   = str(instance.property(config.instance_property_name))
    if name.startswith("spare_"):
        match = SPARE_NAME.match(name)
        if match is None:
            sys.exit(f"spare_picture: {name} is not named spare_cNN_KIND")
        clusters[match.group(1)].append((match.group(2), master, instance.bbox()))
    elif master in MEMORIES:
        macros.append(instance.bbox())
    elif not PHYSICAL_ONLY.match(master):
        cells.insert(instance.bbox())

if not clusters:
    sys.exit(f"spare_picture: no spare cells (spare_cNN_KIND) in {STAGE_DEF}")

closing = int(CELL_CLOSING / dbu)
cells   = cells.sized(closing).sized(-closing)

# ---------------------------------------------------------------- clusters
flavours = {}
for tag, members in clusters.items():
    found = {FLAVOURS.get(master.rsplit("_", 1)[-1]) for kind, master, _ in members if kind not in TIE_KINDS}
    if len(found) != 1 or None in found:
        sys.exit(f"spare_picture: cluster c{tag} has no single threshold in its logic cells")
    flavours[tag] = found.pop()

# ---------------------------------------------------------------- picture layout
picture = db.Layout()
picture.dbu = dbu
sheet  = picture.create_cell("spares")
layers = {role: picture.layer(number, 0) for number, role in enumerate(COLOURS, start=1)}

sheet.shapes(layers["die"]).insert(die)
sheet.shapes(layers["cell"]).insert(cells)
for box in macros:
    sheet.shapes(layers["macro"]).insert(box)

margin = int(CLUSTER_MARGIN / dbu)
frames = {}
for tag, members in clusters.items():
    outline = db.Box()
    for _, _, box in members:
        sheet.shapes(layers[flavours[tag]]).insert(box)
        outline += box
    frames[tag] = outline.enlarged(margin)
    sheet.shapes(layers[flavours[tag] + "_frame"]).insert(frames[tag])

# legend below the die, one swatch and name per flavour
font   = db.TextGenerator.default_generator()
swatch = int(SWATCH / dbu)
row_y  = die.bottom - int(LEGEND_MARGIN / 2 / dbu)
left   = die.left
for flavour, text in (("standard", "STANDARD CLUSTER (RVT)"), ("fast", "FAST CLUSTER (LVT)")):
    sample = db.Box(left, row_y - swatch // 2, left + swatch, row_y + swatch // 2)
    sheet.shapes(layers[flavour]).insert(sample.enlarged(-swatch // 4))
    sheet.shapes(layers[flavour + "_frame"]).insert(sample)
    words = font.text(text, dbu, TEXT_HEIGHT)
    start = sample.right + int(TEXT_PAD * 2 / dbu)
    words.move(start - words.bbox().left, row_y - words.bbox().center().y)
    sheet.shapes(layers["text"]).insert(words)
    left = words.bbox().right + int(4 * SWATCH / dbu)

# ---------------------------------------------------------------- render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (role, (fill, frame, width)) in enumerate(COLOURS.items(), start=1):
    properties = lay.LayerPropertiesNode()
    properties.source         = f"{number}/0@1"
    properties.fill_color     = fill
    properties.frame_color    = frame
    properties.dither_pattern = 0
    properties.width          = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

die_um = die.to_dtype(dbu)
frame  = db.DBox(die_um.left - MARGIN, die_um.bottom - LEGEND_MARGIN, die_um.right + MARGIN, die_um.top + MARGIN)
width  = round(IMAGE_HEIGHT * frame.width() / frame.height())
view.save_image_with_options(STAGE_PNG, width, IMAGE_HEIGHT, 0, 0, 0, frame, False)

counts = collections.Counter(flavours.values())
spares = sum(len(members) for members in clusters.values())
print(f"spare_picture: {len(clusters)} clusters ({counts['standard']} standard, {counts['fast']} fast), "
      f"{spares} spare cells, {len(macros)} macros")
print(f"spare_picture: {width} x {IMAGE_HEIGHT} pixels to {STAGE_PNG}")

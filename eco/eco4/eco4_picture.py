# ============================================================================
# eco4_picture.py : routed layout with ECO 4's spares and nets marked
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
ZOOM_PNG  = os.environ["ZOOM_PNG"]
ECO_EDITS = os.environ["ECO_EDITS"]
LEF_DIR   = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"

MEMORIES  = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"]
LEF_FILES = ([f"{LEF_DIR}/asap7_tech_1x_201209.lef"]
             + [f"{LEF_DIR}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
             + [f"{LEF_DIR}/{memory}.lef" for memory in MEMORIES])

PHYSICAL_ONLY  = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SPARE_NAME     = re.compile(r"^spare_c(\d{2,})_([a-z0-9]+)$")
NEW_NET        = re.compile(r"^eco4_")
ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]

# ---------------------------------------------------------------- picture sizes
IMAGE_HEIGHT   = 760
MARGIN         = 15.0
LEGEND_MARGIN  = 33.0
TEXT_HEIGHT    = 6.5
TEXT_PAD       = 1.5
SWATCH         = 6.0
CELL_CLOSING   = 1.0
CLUSTER_MARGIN = 1.5

ZOOM_HEIGHT    = 640
ZOOM_MAX_WIDTH = 1800
ZOOM_WIDTH     = 20.0
ZOOM_TALL      = 15.0
ZOOM_GAP       = 4.0
ZOOM_TEXT      = 1.3
ZOOM_LEGEND    = 4.0

# ---------------------------------------------------------------- colours
# Fill, frame, frame width in pixels and hollow fill of each layer of the
# picture, drawn in this order.
COLOURS = {
    "die":        (0xf7f7f7, 0x404040, 1, False),
    "cell":       (0xdcdcdc, 0xdcdcdc, 1, False),
    "cell_zoom":  (0xe8e8e8, 0xb4b4b4, 1, False),
    "macro":      (0xc5ccd6, 0x98a3b3, 1, False),
    "spare":      (0xfde0c5, 0xe6a26a, 1, False),
    "old_net":    (0x2166ac, 0x2166ac, 2, False),
    "new_net":    (0xc8102e, 0xc8102e, 2, False),
    "used":       (0xd95f02, 0x7f3300, 1, False),
    "rewired":    (0xb07cd0, 0x5e2a84, 1, False),
    "used_frame": (0xffffff, 0xd95f02, 2, True),
    "label_box":  (0xffffff, 0x404040, 1, False),
    "text":       (0x101010, 0x101010, 1, False),
}

# ---------------------------------------------------------------- ECO table
# Pin lines read "instance pin from to"; chain lines only order the scan
# chain and name no net.
instances = set()
nets      = set()
used      = {}
if not os.path.isfile(ECO_EDITS):
    sys.exit(f"eco4_picture: {ECO_EDITS} is missing")
with open(ECO_EDITS) as edits:
    for number, line in enumerate(edits, start=1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "chain":
            continue
        if len(words) != 4:
            sys.exit(f"eco4_picture: {ECO_EDITS} line {number} is not 'instance pin from to'")
        instance, _, before, after = words
        instances.add(instance)
        nets.update({before, after} - {"-"})
        if instance.startswith("spare_"):
            match = SPARE_NAME.match(instance)
            if match is None:
                sys.exit(f"eco4_picture: {instance} is not named spare_cNN_KIND")
            used[instance] = match.group(1)

if not used:
    sys.exit(f"eco4_picture: no spare cell in {ECO_EDITS}")

# ---------------------------------------------------------------- read the DEF
if not os.path.isfile(STAGE_DEF):
    sys.exit(f"eco4_picture: {STAGE_DEF} is missing")

options = db.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files               = LEF_FILES
config.read_lef_with_def       = False
config.produce_routing         = True
config.produce_special_routing = False
config.produce_via_geometry    = False
config.produce_lef_pins        = False
config.produce_obstructions    = False
config.produce_net_names       = True

# The kit's LEF macros name a foreign layout. Without one the reader would
# leave every cell empty, so the LEF outlines are taken instead.
config.macro_resolution_mode = 1

source = db.Layout()
source.read(STAGE_DEF, options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox_per_layer(source.find_layer("OUTLINE"))

# ---------------------------------------------------------------- instances
macros      = []
cells       = db.Region()
cell_boxes  = []
spare_boxes = []
used_boxes  = {}
rewired     = []
found       = set()
for instance in top.each_inst():
    master = instance.cell.name
    name   = str(instance.property(config.instance_property_name))
    found.add(name)
    if name in used:
        used_boxes[name] = instance.bbox()
    elif name.startswith("spare_"):
        spare_boxes.append(instance.bbox())
    elif master in MEMORIES:
        macros.append(instance.bbox())
    elif not PHYSICAL_ONLY.match(master):
        cells.insert(instance.bbox())
        cell_boxes.append(instance.bbox())
        if name in instances:
            rewired.append(instance.bbox())

missing = sorted(instances - found)
if missing:
    sys.exit(f"eco4_picture: instances of {ECO_EDITS} not in {STAGE_DEF}: {' '.join(missing)}")

closing = int(CELL_CLOSING / dbu)
cells   = cells.sized(closing).sized(-closing)

# ---------------------------------------------------------------- wires
wires = {"new_net": db.Region(), "old_net": db.Region()}
routed = set()
for layer_name in ROUTING_LAYERS:
    layer = source.find_layer(layer_name)
    if layer is None:
        continue
    for shape in top.shapes(layer).each():
        net = shape.property(config.net_property_name)
        if net in nets:
            wires["new_net" if NEW_NET.match(net) else "old_net"].insert(shape.polygon)
            routed.add(net)

# A net without wires is looked up in the DEF's net list, so that a net
# that lost its last sink is told apart from a misspelt one.
unrouted = sorted(nets - routed)
if unrouted:
    listed = set()
    in_nets = False
    with open(STAGE_DEF) as design:
        for line in design:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and line.startswith("    - "):
                listed.add(line.split()[1].replace("\\", ""))
    absent = [net for net in unrouted if net not in listed]
    if absent:
        sys.exit(f"eco4_picture: nets of {ECO_EDITS} not in {STAGE_DEF}: {' '.join(absent)}")

# ---------------------------------------------------------------- clusters
clusters = collections.defaultdict(list)
for name, tag in used.items():
    clusters[tag].append(used_boxes[name])

# A zoom window is centred on the cluster's used spares. Long nets leave
# it and are seen whole in the picture of the block.
windows = {}
for tag, boxes in clusters.items():
    outline = db.Box()
    for box in boxes:
        outline += box
    half = db.Vector(int(ZOOM_WIDTH / 2 / dbu), int(ZOOM_TALL / 2 / dbu))
    windows[tag] = db.Box(outline.center() - half, outline.center() + half) & die

order = sorted(clusters, key=lambda tag: -windows[tag].center().y)

# ---------------------------------------------------------------- drawing
font = db.TextGenerator.default_generator()


def new_sheet(name):
    picture = db.Layout()
    picture.dbu = dbu
    sheet = picture.create_cell(name)
    layers = {role: picture.layer(number, 0) for number, role in enumerate(COLOURS, start=1)}
    return picture, sheet, layers


def label(sheet, layers, text, height, anchor, align="left", boxed=False):
    glyphs = font.text(text, dbu, height)
    box = glyphs.bbox()
    start = anchor.x - (box.left if align == "left" else box.right)
    glyphs.move(start, anchor.y - box.center().y)
    if boxed:
        sheet.shapes(layers["label_box"]).insert(glyphs.bbox().enlarged(int(height / 4 / dbu)))
    sheet.shapes(layers["text"]).insert(glyphs)


def legend(sheet, layers, left, top, height, rows):
    swatch = int(height / dbu)
    row_y = top
    for entries in rows:
        start = left
        for role, text in entries:
            sample = db.Box(start, row_y - swatch // 2, start + swatch, row_y + swatch // 2)
            sheet.shapes(layers[role]).insert(sample)
            words = sample.right + swatch // 2
            label(sheet, layers, text, height, db.Point(words, row_y))
            start = words + font.text(text, dbu, height).bbox().width() + 3 * swatch
        row_y -= 2 * swatch


def render(picture, path, frame, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (role, (fill, frame_colour, line_width, hollow)) in enumerate(COLOURS.items(), start=1):
        properties = lay.LayerPropertiesNode()
        properties.source         = f"{number}/0@1"
        properties.fill_color     = fill
        properties.frame_color    = frame_colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width          = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 0, 0, frame, False)


LEGEND = [("used", "USED SPARE"), ("spare", "SPARE"), ("rewired", "REWIRED CELL"),
          ("new_net", "NEW NET"), ("old_net", "CHANGED NET")]

# ---------------------------------------------------------------- whole block
picture, sheet, layers = new_sheet("eco4")
sheet.shapes(layers["die"]).insert(die)
sheet.shapes(layers["cell"]).insert(cells)
for box in macros:
    sheet.shapes(layers["macro"]).insert(box)
for box in spare_boxes:
    sheet.shapes(layers["spare"]).insert(box)
for role, region in wires.items():
    sheet.shapes(layers[role]).insert(region)
for box in rewired:
    sheet.shapes(layers["rewired"]).insert(box)

# Used cells are a few pixels wide at this scale, so each cluster is
# framed and named beside its frame.
margin = int(CLUSTER_MARGIN / dbu)
pad    = int(TEXT_PAD / dbu)
for tag, boxes in clusters.items():
    outline = db.Box()
    for box in boxes:
        sheet.shapes(layers["used"]).insert(box)
        outline += box
    outline = outline.enlarged(margin)
    sheet.shapes(layers["used_frame"]).insert(outline)
    label(sheet, layers, f"C{tag}", TEXT_HEIGHT, db.Point(outline.left - 2 * pad, outline.center().y), "right", True)

legend(sheet, layers, die.left, die.bottom - int(SWATCH * 1.5 / dbu), SWATCH, [LEGEND[:3], LEGEND[3:]])

die_um = die.to_dtype(dbu)
frame  = db.DBox(die_um.left - MARGIN, die_um.bottom - LEGEND_MARGIN, die_um.right + MARGIN, die_um.top + MARGIN)
overview_width = round(IMAGE_HEIGHT * frame.width() / frame.height())
render(picture, STAGE_PNG, frame, overview_width, IMAGE_HEIGHT)

# ---------------------------------------------------------------- zoomed clusters
# Each window is cut out and set beside the one before, north first, at
# one scale for all.
picture, sheet, layers = new_sheet("eco4_zoom")

# Cells are clipped one by one, since a boolean would merge neighbours.
zoom_boxes = {
    "cell_zoom": cell_boxes,
    "macro":     macros,
    "spare":     spare_boxes,
    "used":      list(used_boxes.values()),
    "rewired":   rewired,
}
gap  = int(ZOOM_GAP / dbu)
text = int(ZOOM_TEXT / dbu)
left = 0
panels = db.Box()
for tag in order:
    window = windows[tag]
    shift  = db.Trans(db.Vector(left - window.left, -window.bottom))
    panel  = window.transformed(shift)
    sheet.shapes(layers["die"]).insert(panel)
    for role, members in zoom_boxes.items():
        for box in members:
            if box.overlaps(window):
                sheet.shapes(layers[role]).insert((box & window).transformed(shift))
    for role, region in wires.items():
        sheet.shapes(layers[role]).insert((region & db.Region(window)).transformed(shift))
    title = f"C{tag} AT ({window.center().x * dbu:.0f}, {window.center().y * dbu:.0f})"
    label(sheet, layers, title, ZOOM_TEXT, db.Point(panel.left, panel.top + text), "left")
    panels += panel
    left = panel.right + gap

legend(sheet, layers, 0, -int(ZOOM_TEXT * 1.5 / dbu), ZOOM_TEXT, [LEGEND])

zoom  = panels.to_dtype(dbu)
frame = db.DBox(zoom.left - ZOOM_GAP / 2, zoom.bottom - ZOOM_LEGEND, zoom.right + ZOOM_GAP / 2, zoom.top + 2.5 * ZOOM_TEXT)
height = ZOOM_HEIGHT
width  = round(height * frame.width() / frame.height())
if width > ZOOM_MAX_WIDTH:
    width, height = ZOOM_MAX_WIDTH, round(ZOOM_MAX_WIDTH * frame.height() / frame.width())
render(picture, ZOOM_PNG, frame, width, height)

# ---------------------------------------------------------------- summary
for tag in order:
    window = windows[tag].to_dtype(dbu)
    print(f"eco4_picture: cluster c{tag}, {len(clusters[tag])} used spares, "
          f"window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um")
for net in unrouted:
    print(f"eco4_picture: net {net} has no wires")
new_count = sum(1 for net in routed if NEW_NET.match(net))
print(f"eco4_picture: {len(used)} used spares, {len(routed)} nets highlighted ({new_count} new, "
      f"{len(routed) - new_count} changed), {len(rewired)} other cells rewired")
print(f"eco4_picture: {width} x {height} pixels to {ZOOM_PNG}")
print(f"eco4_picture: {overview_width} x {IMAGE_HEIGHT} pixels to {STAGE_PNG}")

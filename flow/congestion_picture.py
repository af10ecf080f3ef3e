# ============================================================================
# congestion_picture.py : overflowed global-route gcells over the macros
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit("congestion_picture: " + message)


def required(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


# ---------------------------------------------------------------- inputs
STAGE_DEF         = required("STAGE_DEF")
CONGESTION_REPORT = required("CONGESTION_REPORT")
STAGE_PNG         = required("STAGE_PNG")
TITLE             = os.environ.get("TITLE", "")
LEF_DIR           = required("FLOW_HOME") + "/platforms/asap7/lef"

MEMORIES  = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"]
LEF_FILES = ([f"{LEF_DIR}/asap7_tech_1x_201209.lef"]
             + [f"{LEF_DIR}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
             + [f"{LEF_DIR}/{memory}.lef" for memory in MEMORIES])

for path in [STAGE_DEF, CONGESTION_REPORT] + LEF_FILES:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if not os.path.isdir(os.path.dirname(os.path.abspath(STAGE_PNG))):
    fail(f"the folder of {STAGE_PNG} is missing")

# ---------------------------------------------------------------- picture sizes
IMAGE_HEIGHT = 900
MARGIN       = 6.0
TEXT_HEIGHT  = 5.0
TEXT_GAP     = 3.0
MARK_SIZE    = 1.5

# ---------------------------------------------------------------- colours
# Fill, frame and frame width in pixels of each layer, drawn in this order.
COLOURS = {
    "die":        (0xffffff, 0x202020, 2),
    "macro":      (0xd0d0d0, 0x707070, 1),
    "horizontal": (0xd62728, 0xd62728, 1),
    "vertical":   (0x1f5fbf, 0x1f5fbf, 1),
    "text":       (0x101010, 0x101010, 1),
}

# ---------------------------------------------------------------- report
# An entry is a violation type line followed by its sources, comment and
# bbox lines. Anything else, or an entry cut short, stops the picture.
TYPE    = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^srcs:")
COMMENT = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
NUMBER  = r"(-?\d+(?:\.\d+)?)"
BBOX    = re.compile(rf"^bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+$")

entries = []
with open(CONGESTION_REPORT) as report:
    for number, line in enumerate(report, start=1):
        text = line.strip()
        if not text:
            continue
        where = f"{CONGESTION_REPORT} line {number}"

        match = TYPE.match(text)
        if match:
            if entries and "bbox" not in entries[-1]:
                fail(f"{where} starts an entry before the last one has a bbox")
            entries.append({"direction": match.group(1).lower(), "line": number})
            continue
        if not entries:
            fail(f"{where} cannot be parsed: {text[:80]}")

        entry = entries[-1]
        if SOURCES.match(text) and "sources" not in entry:
            entry["sources"] = True
            continue
        match = COMMENT.match(text)
        if match and "comment" not in entry:
            entry["comment"] = match.groups()
            continue
        match = BBOX.match(text)
        if match and "comment" in entry and "bbox" not in entry:
            left, bottom, right, top = (float(value) for value in match.groups())
            if right <= left or top <= bottom:
                fail(f"{where} holds an empty bbox")
            entry["bbox"] = db.DBox(left, bottom, right, top)
            continue
        fail(f"{where} cannot be parsed: {text[:80]}")

if entries and "bbox" not in entries[-1]:
    fail(f"{CONGESTION_REPORT} ends inside the entry of line {entries[-1]['line']}")

counts = {direction: sum(entry["direction"] == direction for entry in entries)
          for direction in ("horizontal", "vertical")}

# ---------------------------------------------------------------- read the DEF
options = db.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files               = LEF_FILES
config.read_lef_with_def       = False
config.produce_routing         = False
config.produce_special_routing = False
config.produce_via_geometry    = False
config.produce_pins            = False
config.produce_lef_pins        = False
config.produce_obstructions    = False
config.produce_blockages       = False

# The kit's LEF macros name a foreign layout, so the LEF outlines are taken.
config.macro_resolution_mode = 1

# The reader warns of every layer that is not drawn. A macro without its
# LEF outline is caught below instead.
options.warn_level = 0

source = db.Layout()
try:
    source.read(STAGE_DEF, options)
except RuntimeError as error:
    fail(f"{STAGE_DEF} cannot be read: {error}")
top = source.top_cell()
dbu = source.dbu

# Macro outlines share the OUTLINE layer, so the die is taken from the top
# cell's own shapes only.
outline = source.find_layer("OUTLINE")
if top is None or outline is None or top.shapes(outline).is_empty():
    fail(f"{STAGE_DEF} has no DIEAREA")
die = next(top.shapes(outline).each()).bbox()

macros = [instance.bbox() for instance in top.each_inst() if instance.cell.name in MEMORIES]
if not macros:
    fail(f"{STAGE_DEF} places none of " + ", ".join(MEMORIES))
if any(box.empty() or box.area() == 0 for box in macros):
    fail(f"a macro in {STAGE_DEF} has no outline in its LEF")

# ---------------------------------------------------------------- picture layout
picture = db.Layout()
picture.dbu = dbu
sheet  = picture.create_cell("congestion")
layers = {role: picture.layer(number, 0) for number, role in enumerate(COLOURS, start=1)}

sheet.shapes(layers["die"]).insert(die)
for box in macros:
    sheet.shapes(layers["macro"]).insert(box)

# A gcell is about half a micron, two pixels at this scale, so each mark
# grows about its centre to the minimum size.
for entry in entries:
    box    = entry["bbox"]
    centre = box.center()
    width  = max(box.width(), MARK_SIZE) / 2
    height = max(box.height(), MARK_SIZE) / 2
    mark   = db.DBox(centre.x - width, centre.y - height, centre.x + width, centre.y + height)
    sheet.shapes(layers[entry["direction"]]).insert(mark.to_itype(dbu))

# ---------------------------------------------------------------- title line
report_name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(CONGESTION_REPORT))),
                           os.path.basename(CONGESTION_REPORT))
segments = [
    (f"{TITLE}  {report_name}  " if TITLE else f"{report_name}  ", "text"),
    (f"{counts['horizontal']} horizontal", "horizontal"),
    (" and ", "text"),
    (f"{counts['vertical']} vertical", "vertical"),
    (" gcell edges over capacity", "text"),
]
line = "".join(text for text, _ in segments)

# The font has a fixed pitch, so each coloured word is placed by the
# length of the text before it. The line shrinks to fit the die width.
font   = db.TextGenerator.default_generator()
pitch  = (font.text("xx", dbu, 1.0).bbox().width() - font.text("x", dbu, 1.0).bbox().width()) * dbu
height = min(TEXT_HEIGHT, die.width() * dbu / (len(line) * pitch))
left   = die.left
base   = die.top + int(TEXT_GAP / dbu)
offset = 0
for text, role in segments:
    if text.strip():
        glyphs = font.text(text, dbu, height)
        glyphs.move(left + int(offset * pitch * height / dbu), base)
        sheet.shapes(layers[role]).insert(glyphs)
    offset += len(text)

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

if os.path.exists(STAGE_PNG):
    os.remove(STAGE_PNG)
die_um = die.to_dtype(dbu)
frame  = db.DBox(die_um.left - MARGIN, die_um.bottom - MARGIN,
                 die_um.right + MARGIN, die_um.top + TEXT_GAP + height * 1.4 + MARGIN)
width  = round(IMAGE_HEIGHT * frame.width() / frame.height())
view.save_image_with_options(STAGE_PNG, width, IMAGE_HEIGHT, 0, 0, 0, frame, False)
if not os.path.isfile(STAGE_PNG):
    fail(f"{STAGE_PNG} was not written")

print(f"congestion_picture: {counts['horizontal']} horizontal, {counts['vertical']} vertical edges, wrote {STAGE_PNG}")

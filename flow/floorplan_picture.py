# ============================================================================
# floorplan_picture.py : labelled floorplan sketch of the top level
# ============================================================================

import fnmatch
import os
import re
import sys

import pya

# Arguments come as KLayout variables: def_file, lefs (separated by spaces),
# png_file
def_file = def_file
lef_files = [os.path.abspath(path) for path in lefs.split()]
png_file = png_file

# ============================================================================
# Picture settings
# ============================================================================

IMAGE_WIDTH   = 900
IMAGE_HEIGHT  = 450
OVERSAMPLING  = 2
SIDE_MARGIN   = 26      # pixels, room for the edge labels
TOP_MARGIN    = 24
BOTTOM_MARGIN = 6
SQUARE        = 4.0     # um, side of a density square
GREY_LEVELS   = 12
GREY_LIGHT    = 0xf4
GREY_DARK     = 0x80
TEXT_PIXELS   = (13, 12, 11, 10)
CHAR_WIDTH    = 0.75    # advance of the sans serif font, share of its size
LINE_PITCH    = 1.8
LABEL_PAD     = 3       # pixels kept clear inside a box

BLOCK_FILL    = 0xcfe0f5
BLOCK_FRAME   = 0x35598a
MACRO_FILL    = 0xfbe3b4
MACRO_FRAME   = 0x9a6618
DIE_FRAME     = 0x303030
TEXT_COLOR    = 0x141414
BACKGROUND    = 0xffffff

FILL_CELLS    = ("FILLER*", "DECAP*")
TAP_CELLS     = ("TAPCELL*",)
MACRO_CELLS   = ("fakeram*", "kvt_table")

# Instance name to label, a newline marks where a label may be broken
LABELS = (
    (r"u_table(\d)",                                r"kvt_table u_table\1\n(table \1)"),
    (r"u_vcache\.g_bank\[(\d+)\]\.u_data\.u_macro", r"value cache \1"),
    (r"u_vcache\.u_tags\.u_macro",                  r"tags"),
    (r"u_ingress\.u_key_(low|high)\.u_macro",       r"parked\nkeys\n\1"),
    (r"u_alloc\.u_list_(low|high)\.u_macro",        r"free lists\n\1"),
)

EDGE_LABELS = {
    "west":  "west: cmd_",
    "east":  "east: bio_ rsp_ rfl_",
    "north": "north: ahb_",
}


def matches(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns)


def label_for(instance):
    for pattern, label in LABELS:
        if re.fullmatch(pattern, instance):
            return re.sub(pattern, label, instance)
    return instance

# ============================================================================
# Read the placement
# ============================================================================

# Only cell outlines are kept. The library LEF names a foreign layout for
# every cell, so the LEF geometry is forced or the cells come out empty.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "name"
for kind in ("blockages", "fills", "labels", "lef_labels", "lef_pins", "obstructions", "pins",
             "placement_blockages", "regions", "routing", "special_routing", "via_geometry"):
    setattr(config, "produce_" + kind, False)
config.produce_cell_outlines = True
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu
die = top.dbbox()

# Vias are placed as cells too but carry no instance name
macros = []
cells = []
for instance in top.each_inst():
    name = instance.property("name")
    master = instance.cell.name
    if name is None:
        continue
    if matches(master, MACRO_CELLS):
        macros.append((name, master, instance.dbbox()))
    elif not matches(master, FILL_CELLS + TAP_CELLS):
        cells.append(instance.bbox())

print("floorplan_picture: %s, %d macros and blocks, %d standard cells" % (top.name, len(macros), len(cells)))
if not macros or not cells:
    print("floorplan_picture: no placed macros or standard cells in %s" % def_file)
    sys.exit(1)

# ============================================================================
# Standard cell density
# ============================================================================

step = int(round(SQUARE / dbu))
columns = int(die.width() / SQUARE) + 1
rows = int(die.height() / SQUARE) + 1
covered = [0.0] * (columns * rows)
origin_x = int(round(die.left / dbu))
origin_y = int(round(die.bottom / dbu))

for box in cells:
    left, bottom = box.left - origin_x, box.bottom - origin_y
    right, top_edge = box.right - origin_x, box.top - origin_y
    for column in range(left // step, (right - 1) // step + 1):
        width = min(right, (column + 1) * step) - max(left, column * step)
        for row in range(bottom // step, (top_edge - 1) // step + 1):
            height = min(top_edge, (row + 1) * step) - max(bottom, row * step)
            covered[row * columns + column] += width * height

# ============================================================================
# Sketch layout
# ============================================================================

sketch = pya.Layout()
sketch.dbu = dbu
canvas = sketch.create_cell(top.name)
layers = []


def add_layer(fill, frame, pattern=0, width=1):
    index = sketch.layer(len(layers) + 1, 0)
    layers.append((len(layers) + 1, fill, frame, pattern, width))
    return canvas.shapes(index)


macro_region = pya.Region()
for name, master, box in macros:
    macro_region.insert(box.to_itype(dbu))

# Density shading, one layer per grey level
level_regions = [pya.Region() for level in range(GREY_LEVELS)]
area = float(step * step)
for row in range(rows):
    for column in range(columns):
        share = min(1.0, covered[row * columns + column] / area)
        level = int(round(share * (GREY_LEVELS - 1)))
        if level > 0:
            left = origin_x + column * step
            bottom = origin_y + row * step
            level_regions[level].insert(pya.Box(left, bottom, left + step, bottom + step))

die_box = die.to_itype(dbu)
for level in range(1, GREY_LEVELS):
    grey = GREY_LIGHT - (GREY_LIGHT - GREY_DARK) * level // (GREY_LEVELS - 1)
    color = grey * 0x010101
    shapes = add_layer(color, color)
    shapes.insert((level_regions[level].merged() & pya.Region(die_box)) - macro_region)

# Macros, blocks and the die
block_shapes = add_layer(BLOCK_FILL, BLOCK_FRAME, width=2)
macro_shapes = add_layer(MACRO_FILL, MACRO_FRAME, width=2)
for name, master, box in macros:
    (block_shapes if master == "kvt_table" else macro_shapes).insert(box)
add_layer(0, DIE_FRAME, pattern=1, width=2).insert(die)

# ============================================================================
# Labels
# ============================================================================

# Pixel scale and view window
scale = min((IMAGE_WIDTH - 2 * SIDE_MARGIN) / die.width(),
            (IMAGE_HEIGHT - TOP_MARGIN - BOTTOM_MARGIN) / die.height())
middle = pya.DPoint(die.center().x, die.center().y + (TOP_MARGIN - BOTTOM_MARGIN) / 2.0 / scale)
world = pya.DBox(middle.x - IMAGE_WIDTH / 2.0 / scale, middle.y - IMAGE_HEIGHT / 2.0 / scale,
                 middle.x + IMAGE_WIDTH / 2.0 / scale, middle.y + IMAGE_HEIGHT / 2.0 / scale)

# The renderer marks a text origin with a dot in the frame color of its
# layer, so each text layer takes the color of the ground under its texts
text_layers = {
    "block":  add_layer(BLOCK_FILL, BLOCK_FILL),
    "macro":  add_layer(MACRO_FILL, MACRO_FILL),
    "margin": add_layer(BACKGROUND, BACKGROUND),
}


def put_text(ground, string, x, y, size, rotation=pya.Trans.R0):
    text = pya.DText(string, pya.DTrans(rotation, x, y))
    text.size = size
    text.font = 2       # sans serif stroke font
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    text_layers[ground].insert(text)


# Every way of breaking a label at its newlines, fewest lines first
def line_choices(label):
    words = label.split("\n")
    choices = []
    for breaks in range(2 ** (len(words) - 1)):
        lines = [words[0]]
        for number, word in enumerate(words[1:]):
            if breaks & (1 << number):
                lines.append(word)
            else:
                lines[-1] += " " + word
        choices.append(lines)
    return sorted(choices, key=len)


# The largest size wins, and at one size text across the box is preferred to
# text running up it
def place_label(ground, label, box):
    room_x = box.width() * scale - 2 * LABEL_PAD
    room_y = box.height() * scale - 2 * LABEL_PAD
    layouts = [(lines, upward) for upward in (False, True) for lines in line_choices(label)]
    fitted = None
    for pixels in TEXT_PIXELS:
        for lines, upward in layouts:
            along = max(len(line) for line in lines) * CHAR_WIDTH * pixels
            across = (1.2 + LINE_PITCH * (len(lines) - 1)) * pixels
            if (along <= room_y and across <= room_x) if upward else (along <= room_x and across <= room_y):
                fitted = (pixels, lines, upward)
                break
        if fitted:
            break
    if not fitted:
        print("floorplan_picture: label '%s' does not fit its box" % label.replace("\n", " "))
        fitted = (TEXT_PIXELS[-1], label.split("\n"), box.height() > box.width())

    pixels, lines, upward = fitted
    size = pixels / scale
    pitch = LINE_PITCH * size
    center = box.center()
    for number, line in enumerate(lines):
        offset = (len(lines) - 1) / 2.0 - number
        if upward:
            put_text(ground, line, center.x - offset * pitch, center.y, size, pya.Trans.R90)
        else:
            put_text(ground, line, center.x, center.y + offset * pitch, size)


for name, master, box in macros:
    place_label("block" if master == "kvt_table" else "macro", label_for(name), box)

edge_size = TEXT_PIXELS[0] / scale
put_text("margin", EDGE_LABELS["west"], die.left - SIDE_MARGIN / 2.0 / scale, die.center().y, edge_size, pya.Trans.R90)
put_text("margin", EDGE_LABELS["east"], die.right + SIDE_MARGIN / 2.0 / scale, die.center().y, edge_size, pya.Trans.R90)
put_text("margin", EDGE_LABELS["north"], die.center().x, die.top + 0.6 * TOP_MARGIN / scale, edge_size)

# ============================================================================
# Render
# ============================================================================

view = pya.LayoutView()
view.show_layout(sketch, False)
view.set_config("background-color", "#%06x" % BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-color", "#%06x" % TEXT_COLOR)
view.set_config("apply-text-trans", "true")
view.clear_layers()
for number, fill, frame, pattern, width in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
view.save_image_with_options(png_file, IMAGE_WIDTH, IMAGE_HEIGHT, OVERSAMPLING, OVERSAMPLING, 0, world, False)
print("floorplan_picture: wrote %s" % png_file)

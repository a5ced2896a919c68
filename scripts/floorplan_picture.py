# ======================================================================
# floorplan_picture.py     Draws the top floorplan by unit to a PNG
# ======================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM_PREFIX      = "fakeregfile_"
PARTITION_MASTER = "frltx_lane"
PHYSICAL_ONLY    = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PORT_UNIT        = re.compile(r"^g_port\[(\d+)\]\.(\w+)$")
CLOCK_OR_RESET   = re.compile(r"clock|reset")

WIDTH_PX = 1000
TEXT     = db.TextGenerator.default_generator()


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


if len(sys.argv) < 3:
    fail("usage: floorplan_picture.py DEF PNG [LEF ...]")
def_path, png_path = sys.argv[1], sys.argv[2]
# The reader takes relative LEF paths from the DEF's folder.
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]
for path in [def_path, *extra_lefs]:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# ----------------------------------------------------------------------
# Placement from the DEF
# ----------------------------------------------------------------------

# Routing and the supply grid are skipped, and each cell keeps its LEF
# outline so that its box is its site area.
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = 1
lefdef.produce_cell_outlines = True
for kind in ["routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
             "labels", "lef_labels", "blockages", "fills", "regions"]:
    setattr(lefdef, f"produce_{kind}", False)
lefdef.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *[os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
      if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeregfile")],
    *extra_lefs,
]
placed = db.Layout()
placed.read(def_path, options)
die = placed.top_cell().bbox()

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

srams = []
partitions = []
cells = {}
for instance in placed.top_cell().each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if name is None or PHYSICAL_ONLY.match(master):
        continue
    if master.startswith(SRAM_PREFIX):
        srams.append((name, instance.bbox()))
        continue
    if master == PARTITION_MASTER:
        partitions.append((name, instance.bbox()))
        continue

    port = None
    unit = "no unit"
    if "/" in name:
        unit = name.split("/")[0]
        match = PORT_UNIT.match(unit)
        if match:
            port, unit = int(match.group(1)), match.group(2)
        if CLOCK_OR_RESET.search(unit):
            port, unit = None, "clock and reset"
    cells.setdefault((unit, port), []).append(instance.bbox())

if not partitions or any(box.empty() for _, box in partitions):
    fail(f"{def_path} holds no placed {PARTITION_MASTER} partitions (is its LEF given?)")
if not srams or any(box.empty() for _, box in srams):
    fail(f"{def_path} holds no {SRAM_PREFIX}* SRAM macros")

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------

# Each unit type has one hue, drawn full for port 0 and paler for port 1.
HUES = {
    "u_ingress":       ("ingress",         0xE6731A),
    "u_decap":         ("decapsulator",    0xC8322E),
    "u_video_buffer":  ("video buffer",    0x2E9C3A),
    "u_aux_buffer":    ("aux buffer",      0x8A5CC0),
    "u_packer":        ("packer",          0x2A6FC0),
    "u_rate_loop":     ("rate loop",       0xA89410),
    "u_port_ctrl":     ("port control",    0x14A5B5),
    "u_regs":          ("registers",       0xD9509F),
    "clock and reset": ("clock and reset", 0x202020),
    "no unit":         ("no unit (clock tree, repair)", 0xA8A8A8),
}
SPARE_HUES = [0x7A4A2A, 0x5C5C9C, 0x3C7A6E, 0x8C8C2E]
SRAM_FILL       = 0xF1E3C4
SRAM_FRAME      = 0x6B5220
PARTITION_FILL  = [0xD8E0EA, 0xEEF1F5]
PARTITION_FRAME = 0x44546A
INK             = 0x000000

ports = sorted({port for _, port in cells if port is not None})


def paler(colour, amount):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def port_order(key):
    return -1 if key[1] is None else key[1]


def port_colour(hue, port):
    if port is None or len(ports) < 2:
        return hue
    return paler(hue, 0.55 * ports.index(port) / (len(ports) - 1))


for unit, _ in cells:
    if unit not in HUES:
        HUES[unit] = (unit.removeprefix("u_").replace("_", " "), SPARE_HUES[len(HUES) % len(SPARE_HUES)])
units = [unit for unit in HUES if any(key[0] == unit for key in cells)]
units.sort(key=lambda unit: unit == "no unit")

# ----------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("floorplan")
styles = []


def layer(fill, frame, dither, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, dither, width))
    return canvas.shapes(index)


def micron(value):
    return round(value / picture.dbu)


def text(shapes, string, x, y, height, centre=False, vertical=False):
    region = TEXT.text(string, picture.dbu, height / TEXT.dheight())
    box = region.bbox()
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
    offset = db.Vector(micron(x) - box.left, micron(y) - box.bottom)
    if centre:
        offset -= db.Vector(box.width() // 2, box.height() // 2)
    shapes.insert(region.moved(offset))


# The view draws its last layer on top, so layers are made from the
# bottom of the picture up. Small units go over large ones to stay seen,
# and cells of no unit go under all.
partition_fill = [layer(colour, colour, 0) for colour in PARTITION_FILL]
sram_fill = layer(SRAM_FILL, SRAM_FRAME, 5)
unit_layers = {}
unit_size = {unit: sum(len(boxes) for key, boxes in cells.items() if key[0] == unit) for unit in units}
for unit in sorted(units, key=lambda unit: (unit != "no unit", -unit_size[unit])):
    for key in sorted((key for key in cells if key[0] == unit), key=port_order):
        colour = port_colour(HUES[unit][1], key[1])
        unit_layers[key] = (colour, layer(colour, colour, 0))
partition_frame = layer(None, PARTITION_FRAME, 1, 2)
sram_frame = layer(None, SRAM_FRAME, 1, 2)
die_frame = layer(None, INK, 1, 2)
ink = layer(INK, INK, 0)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

die_frame.insert(die)

# Rows of cells merge into one area per unit at this scale.
for key, boxes in cells.items():
    region = db.Region(boxes)
    unit_layers[key][1].insert(region.sized(micron(0.3)).sized(-micron(0.3)))

for name, box in partitions:
    lane = int(re.search(r"(\d+)$", name).group(1))
    # Lanes 0 to 3 serve port 0 and lanes 4 to 7 port 1, as wired in the top.
    port = lane * len(ports) // len(partitions)
    partition_fill[port % len(PARTITION_FILL)].insert(box)
    partition_frame.insert(box)
    centre = box.center() * picture.dbu
    text(ink, f"lane {lane}", centre.x, centre.y + 3.5, 5.0, centre=True)
    text(ink, f"port {port}", centre.x, centre.y - 3.5, 3.2, centre=True)

for name, box in srams:
    owner = PORT_UNIT.match(name.split("/")[0])
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if owner is None:
        label = name.split("/")[0]
    elif bank:
        label = f"P{owner.group(1)} bank {bank.group(1)}"
    else:
        label = f"P{owner.group(1)} " + owner.group(2).removeprefix("u_").split("_")[0]
    sram_fill.insert(box)
    sram_frame.insert(box)
    centre = box.center() * picture.dbu
    height = min(3.2, box.width() * picture.dbu * 0.45)
    text(ink, label, centre.x, centre.y, height, centre=True, vertical=True)

# ----------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------

# A unit type of both ports gets one swatch for each port.
die_width = die.width() * picture.dbu
entry_height = 6.0
text_height = 3.2
swatch = 4.5
columns = 4
column_width = die_width / columns
legend_top = die.bottom * picture.dbu - 4.0

entries = []
for unit in units:
    keys = sorted((key for key in cells if key[0] == unit), key=port_order)
    entries.append((HUES[unit][0], [unit_layers[key] for key in keys]))
entries.append(("SRAM macro", [(SRAM_FILL, sram_fill)]))
entries.append((f"{PARTITION_MASTER} partition", list(zip(PARTITION_FILL, partition_fill))))

note = f"{placed.top_cell().name}, die {die.width() * picture.dbu:.1f} x {die.height() * picture.dbu:.1f} um."
if len(ports) > 1:
    note += " Paired swatches: port " + " and port ".join(str(port) for port in ports) + ", left to right."
text(ink, note, 0.0, legend_top - text_height, text_height)
legend_top -= entry_height

for number, (label, swatches) in enumerate(entries):
    x = (number % columns) * column_width
    y = legend_top - (number // columns + 1) * entry_height
    for colour, shapes in swatches:
        box = db.DBox(x, y, x + swatch, y + text_height).to_itype(picture.dbu)
        shapes.insert(box)
        if shapes is sram_fill:
            sram_frame.insert(box)
        elif any(shapes is fill for fill in partition_fill):
            partition_frame.insert(box)
        x += swatch + 0.8
    text(ink, label, x + 0.8, y, text_height)

legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * entry_height - 1.0

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, dither, width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    if fill is not None:
        properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 3.0
target = db.DBox(die.left * picture.dbu - margin, legend_bottom - margin,
                 die.right * picture.dbu + margin, die.top * picture.dbu + margin)
height_px = round(WIDTH_PX * target.height() / target.width())
view.save_image_with_options(png_path, WIDTH_PX, height_px, 0, 3, 0, target, False)
print(f"wrote {png_path}: {len(partitions)} partitions, {len(srams)} SRAMs, "
      f"{sum(len(boxes) for boxes in cells.values())} cells in {len(units)} groups")

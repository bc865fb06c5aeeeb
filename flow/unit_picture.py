import os
import re

import klayout.db as kdb
import klayout.lay as lay
import odb

# UNITS
# Key label, top-level instance names and color of each unit, in the order of the key.
UNITS = [
    ("lanes 0 to 5", r"g_lane\[\d+\]\.u_lane", 0x4DAF4A),
    ("force pipe A", r"u_pipe_a", 0xE41A1C),
    ("force pipe B", r"u_pipe_b", 0xFF7F00),
    ("compactor", r"u_compactor", 0x377EB8),
    ("scatter", r"u_scatter", 0x984EA3),
    ("bank logic 0 to 3", r"g_bank\[\d+\]\.u_bank", 0xF26DB5),
    ("drain", r"u_drain", 0xD9B800),
    ("stream", r"u_stream", 0x17BECF),
    ("loader", r"u_loader", 0xA65628),
    ("buffer ports", r"u_(home|nbr)_buffer", 0x9ACD32),
    ("config, register port, resets", r"u_config|u_reg_port|u_reset_\w+", 0x505050),
    ("top level, clock tree, repair", r"", 0xB4B4B4),
]

# Macro labels follow the instance names of the memory table in the microarchitecture notes.
MACROS = [
    (r"u_home_buffer/", "home buf"),
    (r"u_nbr_buffer/", "nbr buf"),
    (r"u_pipe_a/u_table/", "table A"),
    (r"u_pipe_b/u_table/", "table B"),
    (r"g_bank\[(\d+)\]\.u_bank/", r"bank \1"),
]
MACRO_FILL = 0x2B2D42
INK = 0x000000
PAPER = 0xFFFFFF


# Cells that the flow added take names of their own, and those of a clock tree hold the path
# of the clock gate that they drive, so a cell belongs to a unit only when its name begins
# with the unit's instance path. Any other name in the form of a unit instance stops the
# script, so that a unit missing from the key is not drawn as top-level logic.
def unit_of(name):
    top = name.split("/")[0] if "/" in name else ""
    for index, (_, pattern, _) in enumerate(UNITS[:-1]):
        if re.fullmatch(pattern, top):
            return index
    if re.fullmatch(r"u_\w+|g_\w+\[\d+\]\.u_\w+", top):
        raise SystemExit(f"unit_picture: no unit in the key for {top} ({name})")
    return len(UNITS) - 1


def macro_label(name):
    for pattern, label in MACROS:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    raise SystemExit(f"unit_picture: no label for macro {name}")


# DATABASE
if not os.path.isfile(os.environ["PICTURE_ODB"]):
    raise SystemExit(f"unit_picture: no database {os.environ['PICTURE_ODB']}")
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDefUnits()
top = layout.create_cell("units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(100, 0)
macro_text_layer = layout.layer(101, 0)
macro_cover_layer = layout.layer(102, 0)
outline_layer = layout.layer(103, 0)
key_text_layer = layout.layer(104, 0)


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# The viewer marks the origin of every text with a dot. Labels are therefore aligned at their
# start and centered on an estimated length. The dot before a macro's label is covered by a
# small box in the macro's color. A key entry begins with a space inside its swatch, which is
# drawn over the key's text and so hides the dot.
def label(layer, text, point, size, vertical=False, centered=True, cover=None):
    start = int(0.8 * size * len(text) / 2) if centered else 0
    if vertical:
        transform = kdb.Trans(kdb.Trans.R90, point - kdb.Vector(0, start))
    else:
        transform = kdb.Trans(kdb.Trans.R0, point - kdb.Vector(start, 0))
    shape = kdb.Text(text, transform)
    shape.size = size
    shape.font = 2
    shape.valign = kdb.VAlign.VAlignCenter
    top.shapes(layer).insert(shape)
    if cover is not None:
        dot = kdb.Box(transform.disp.x, transform.disp.y, transform.disp.x, transform.disp.y)
        top.shapes(cover).insert(dot.enlarged(size // 12))


# CELLS AND MACROS
# Fillers, decaps and taps are left out.
micron = block.getDefUnits()
counts = [0] * len(UNITS)
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    name = inst.getName().replace("\\", "")
    box = box_of(inst.getBBox())
    if kind == "BLOCK":
        top.shapes(macro_layer).insert(box)
        size = int(min(box.width() * 0.55, 4.5 * micron))
        label(macro_text_layer, macro_label(name), box.center(), size, vertical=box.height() > box.width(),
              cover=macro_cover_layer)
    elif kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP"):
        unit = unit_of(name)
        counts[unit] += 1
        top.shapes(unit_layers[unit]).insert(box)

outline = kdb.Region(box_of(die)) - kdb.Region(box_of(die).enlarged(-micron // 3, -micron // 3))
top.shapes(outline_layer).insert(outline)

# KEY
# Three columns below the die, each entry a color swatch and the unit's name.
columns = 3
row_pitch = int(5.5 * micron)
swatch = int(3.0 * micron)
text_size = int(3.4 * micron)
column_pitch = die.dx() // columns
key_top = die.yMin() - int(5.0 * micron)
for index, (name, _, _) in enumerate(UNITS):
    row, column = divmod(index, columns)
    x = die.xMin() + column * column_pitch
    y = key_top - row * row_pitch
    top.shapes(unit_layers[index]).insert(kdb.Box(x, y - swatch, x + swatch, y))
    start = kdb.Point(x + swatch - micron // 4, y - swatch // 2)
    label(key_text_layer, f" {name} ({counts[index]:,})", start, text_size, centered=False)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", f"#{PAPER:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)


def show(layer, fill, frame, width=0):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(key_text_layer, INK, INK, width=1)
for layer, (_, _, color) in zip(unit_layers, UNITS):
    show(layer, color, color)
show(macro_layer, MACRO_FILL, INK, width=1)
show(macro_text_layer, PAPER, PAPER, width=2)
show(outline_layer, INK, INK)
show(macro_cover_layer, MACRO_FILL, MACRO_FILL)
view.max_hier()

margin = 2.0
key_rows = -(-len(UNITS) // columns)
area = kdb.DBox(die.xMin() * layout.dbu - margin, (key_top - key_rows * row_pitch) * layout.dbu - margin,
                die.xMax() * layout.dbu + margin, die.yMax() * layout.dbu + margin)
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = int(width * area.height() / area.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 3, 0, area, False)
print(f"unit picture {os.environ['PICTURE_PNG']}: {width} x {height}, {sum(counts)} cells")

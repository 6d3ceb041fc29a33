import re
import sys
from collections import Counter, deque

import klayout.db as db
import klayout.lay as lay

# UNITS
# Order sets the tie break of the walk. The pin registers come last, so
# that logic between them and a unit goes to the unit. Colours are from
# the Okabe-Ito palette.
UNITS = [
    ("mbe_map", 0x0072B2),
    ("mbe_recip", 0x56B4E9),
    ("mbe_cache", 0x009E73),
    ("mbe_filt", 0xE69F00),
    ("pin registers", 0xCC79A7),
]
CLOCK_TREE = ("clock tree", 0x000000)
DIE_COLOUR = 0x707070
TEXT_COLOUR = 0x000000
PREFIXES = [
    ("u_map.u_recip.", "mbe_recip"),
    ("u_map.", "mbe_map"),
    ("u_cache.", "mbe_cache"),
    ("u_filt.", "mbe_filt"),
]
IMAGE_WIDTH = 1000
LEGEND_PX = 330
MARGIN_PX = 10
ROW_PX = 32

SKIPPED_CLASSES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
SKIPPED_MASTER = re.compile(r"_(fill|decap|tap|antenna)")
REGISTER_MASTER = re.compile(r"^sg13g2_s?(df|dl[hl])")
GENERATED_NAME = re.compile(r"^_\d+_$")


def fail(message):
    print("unit_image: " + message, file=sys.stderr)
    sys.exit(1)


def unit_by_name(name):
    plain = name.replace("\\", "")
    for prefix, unit in PREFIXES:
        if plain.startswith(prefix):
            return unit
    if GENERATED_NAME.match(plain) or plain.startswith("u_") or "." in plain:
        return None
    return "pin registers"


if len(sys.argv) != 4:
    fail("usage: unit_image.py CELLS PNG TABLE")
cells_path, image_path, table_path = sys.argv[1:]

# READ CELLS AND NETS
die = None
cells = {}
nets = []
end = None
with open(cells_path) as cells_file:
    for number, line in enumerate(cells_file, 1):
        fields = line.split() or [""]
        if fields[0] == "die" and len(fields) == 5:
            die = db.DBox(*map(float, fields[1:]))
        elif fields[0] == "cell" and len(fields) == 8:
            name, master, kind = fields[1:4]
            cells[name] = (master, kind, db.DBox(*map(float, fields[4:])))
        elif fields[0] == "net" and len(fields) >= 3 and fields[2] in ("SIGNAL", "CLOCK"):
            nets.append((fields[1], fields[2], fields[3:]))
        elif fields[0] == "end" and len(fields) == 3:
            end = (int(fields[1]), int(fields[2]))
        else:
            fail("%s:%d: unparsed line" % (cells_path, number))
if die is None or end is None:
    fail("%s lacks its die or end line" % cells_path)
if end != (len(cells), len(nets)):
    fail("%s holds %d cells and %d nets, its end line says %d and %d" % ((cells_path, len(cells), len(nets)) + end))

# CLASSIFY
clocked = set()
for _, kind, members in nets:
    if kind == "CLOCK":
        clocked.update(members)

unit = {}
how = {}
skipped = Counter()
for name, (master, kind, _) in cells.items():
    if kind in SKIPPED_CLASSES or SKIPPED_MASTER.search(master):
        skipped[master] += 1
    elif kind == "BLOCK" or REGISTER_MASTER.match(master):
        found = unit_by_name(name)
        if found is None:
            fail("register or macro %s (%s) matches no unit" % (name, master))
        unit[name] = found
        how[name] = "name"
    elif name in clocked:
        unit[name] = CLOCK_TREE[0]
        how[name] = "clock net"

# WALK
# Breadth first from every register and macro at once, over signal nets
# only. Seeds enter in unit order, so each level stays in unit order and a
# cell reached from two units at once takes the earlier one.
order = {name: index for index, (name, _) in enumerate(UNITS)}
nets_of = {}
for index, (_, kind, members) in enumerate(nets):
    if kind != "SIGNAL":
        continue
    for member in members:
        nets_of.setdefault(member, []).append(index)

level = {}
queue = deque()
for name in sorted((n for n in unit if how[n] == "name"), key=lambda n: (order[unit[n]], n)):
    level[name] = 0
    queue.append(name)
visited_nets = set()
while queue:
    cell = queue.popleft()
    for index in nets_of.get(cell, []):
        if index in visited_nets:
            continue
        visited_nets.add(index)
        for member in nets[index][2]:
            if member not in cells:
                fail("net %s joins %s, which is no cell" % (nets[index][0], member))
            if member in unit:
                continue
            master, kind, _ = cells[member]
            if kind in SKIPPED_CLASSES or SKIPPED_MASTER.search(master):
                continue
            unit[member] = unit[cell]
            how[member] = "walk"
            level[member] = level[cell] + 1
            queue.append(member)

# Draws are counted afterwards, as the cells whose neighbours one level
# nearer the registers belong to more than one unit.
units_at = {}
for index in visited_nets:
    for member in nets[index][2]:
        if member in level:
            units_at.setdefault((index, level[member]), set()).add(unit[member])
draws = Counter()
meetings = Counter()
for name in level:
    if how[name] != "walk":
        continue
    near = set()
    for index in nets_of.get(name, []):
        near |= units_at.get((index, level[name] - 1), set())
    if len(near) > 1:
        draws[unit[name]] += 1
        meetings[" and ".join(sorted(near, key=order.get))] += 1

# Tie cells carry the name of the pin they tie, so they check the walk.
named_ties = 0
named_ties_agree = 0
for name, (master, _, _) in cells.items():
    if how.get(name) == "walk" and master.startswith("sg13g2_tie") and not GENERATED_NAME.match(name):
        named_ties += 1
        named_ties_agree += unit_by_name(name.rsplit("_", 1)[0]) == unit[name]

drawn = [name for name in cells if name in unit]
missing = []
for name, (master, kind, _) in cells.items():
    if name not in unit and not (kind in SKIPPED_CLASSES or SKIPPED_MASTER.search(master)):
        missing.append(name)
if missing:
    fail("%d cells reached by no register, e.g. %s" % (len(missing), " ".join(sorted(missing)[:10])))

# TABLE
rows = []
for name, _ in UNITS + [CLOCK_TREE]:
    members = [n for n in drawn if unit[n] == name]
    if not members:
        fail("unit %s has no cells" % name)
    by_name = sum(how[n] == "name" for n in members)
    by_clock = sum(how[n] == "clock net" for n in members)
    by_walk = sum(how[n] == "walk" for n in members)
    boxes = [cells[n][2] for n in members if cells[n][1] != "BLOCK"]
    area = sum(box.area() for box in boxes)
    centre_x = sum(box.center().x * box.area() for box in boxes) / area
    centre_y = sum(box.center().y * box.area() for box in boxes) / area
    rows.append((name, len(members), by_name, by_clock, by_walk, draws[name], area, centre_x, centre_y))
with open(table_path, "w") as table:
    table.write("%-14s %7s %9s %10s %8s %10s %16s %16s\n" % (
        "unit", "cells", "by name", "clock net", "by walk", "walk draws", "cell area (um2)", "cell centre (um)"))
    for row in rows:
        table.write("%-14s %7d %9d %10d %8d %10d %16.0f %8.0f %7.0f\n" % row)
    table.write("%-14s %7d\n" % ("drawn", len(drawn)))
    table.write("%-14s %7d %s\n" % ("not drawn", sum(skipped.values()),
                                    " ".join("%s:%d" % item for item in sorted(skipped.items()))))
    table.write("named tie cells that the walk gave their name's unit: %d of %d\n" % (named_ties_agree, named_ties))
    table.write("deepest level of the walk: %d\n" % max(level.values()))
    table.write("largest signal net: %d cells\n" % max(len(members) for _, kind, members in nets if kind == "SIGNAL"))
    for units, count in meetings.most_common():
        table.write("walk draws between %s: %d\n" % (units, count))
    table.write("die %.3f x %.3f um\n" % (die.width(), die.height()))

    # Registers by their RTL name, without bit index and synthesis suffix
    groups = {}
    for name in drawn:
        if how[name] == "name" and cells[name][1] != "BLOCK":
            group = re.sub(r"(\[.*|\$.*)$", "", name.replace("\\", ""))
            groups.setdefault(group, []).append(cells[name][2].center())
    table.write("\n%-34s %6s %10s %10s\n" % ("register", "flops", "median x", "median y"))
    for group, centres in sorted(groups.items()):
        xs = sorted(point.x for point in centres)
        ys = sorted(point.y for point in centres)
        table.write("%-34s %6d %10.0f %10.0f\n" % (group, len(centres), xs[len(xs) // 2], ys[len(ys) // 2]))
print(open(table_path).read(), end="")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
for index, (name, _) in enumerate(UNITS + [CLOCK_TREE]):
    layers[name] = layout.layer(index + 1, 0, name)
macro_layer = layout.layer(20, 0, "SRAM")
die_layer = layout.layer(21, 0, "die")
text_layer = layout.layer(22, 0, "legend")

for name in drawn:
    master, kind, box = cells[name]
    if kind == "BLOCK":
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(layers[unit[name]]).insert(box)
top.shapes(die_layer).insert(die)

# LEGEND
# East of the die, a swatch and a label a unit. The labels are drawn in
# the view's screen font, so the legend is laid out in pixels.
um_per_px = die.width() / (IMAGE_WIDTH - LEGEND_PX - 2 * MARGIN_PX)
left = die.right + MARGIN_PX * 2 * um_per_px
entries = [(name, layers[name], count) for name, count, *_ in rows]
banks = sum(cells[name][1] == "BLOCK" for name in drawn)
entries.insert(3, ("SRAM bank", macro_layer, banks))
for row, (name, layer, count) in enumerate(entries):
    bottom = die.top - (row + 1) * ROW_PX * um_per_px
    swatch = db.DBox(left, bottom, left + 28 * um_per_px, bottom + 20 * um_per_px)
    top.shapes(layer).insert(swatch)
    label = "%s  %d" % (name, count)
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(swatch.right + 12 * um_per_px, bottom))))

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "3")
view.set_config("apply-text-trans", "false")
view.set_config("text-color", "#%06x" % TEXT_COLOUR)
view.clear_layers()
styles = [(layers[name], colour, 0, 1) for name, colour in UNITS + [CLOCK_TREE]]
styles += [(macro_layer, UNITS[2][1], 1, 2), (die_layer, DIE_COLOUR, 1, 1), (text_layer, TEXT_COLOUR, 0, 0)]
for layer, colour, pattern, width in styles:
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.source_cellview = 0
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)

margin = MARGIN_PX * um_per_px
box = db.DBox(die.left - margin, die.bottom - margin, die.right + LEGEND_PX * um_per_px + margin, die.top + margin)
height = round(box.height() / um_per_px)
view.save_image_with_options(image_path, IMAGE_WIDTH, height, 0, 1, 0, box, False)
print("wrote %s, %d x %d px" % (image_path, IMAGE_WIDTH, height))

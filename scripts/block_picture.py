# ============================================================================
# block_picture.py : units, macros and pins of the block
# ============================================================================
# Needs the OpenROAD database module, so it runs as
# openroad -python -no_init -no_splash -exit scripts/block_picture.py DB PNG

import argparse
import collections
import os
import re

import odb
import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--key", help="colour key and counts as text")
parser.add_argument("--title", help="last legend line (default: database file name)")
parser.add_argument("--width", type=int, default=360)
parser.add_argument("--spread", action="store_true",
                    help="give unnamed gates the unit of their named neighbours")
parser.add_argument("--new-cells", help="file of cell names drawn as the revision 2 change")
args = parser.parse_args()

# Units by top-level instance name
UNITS = [
    ("stream",   0x4da6ff, ["gen_stream", "u_stream_stop"]),
    ("merge",    0x00d0c0, ["u_merge"]),
    ("coalesce", 0xffd24d, ["u_coalesce", "u_vreq_fifo"]),
    ("tag pool", 0xff8c1a, ["u_tag_pool", "u_tag_table"]),
    ("response", 0xff4d4d, ["u_response"]),
    ("slice 0",  0x2e9e3e, ["gen_slice[0]"]),
    ("slice 1",  0x7fdc5a, ["gen_slice[1]"]),
    ("slice 2",  0x1f6f8f, ["gen_slice[2]"]),
    ("slice 3",  0xa8e6b0, ["gen_slice[3]"]),
    ("crossbar", 0xff66cc, ["u_xbar"]),
    ("control",  0xc8a070, ["u_ctrl", "u_core_reset", "u_ctl_reset"]),
    ("revision 2", 0xffffff, []),
    ("other",    0x5a5a5a, []),
]
REVISION = len(UNITS) - 2
OTHER = len(UNITS) - 1

# Pins by name prefix
PINS = [
    ("st_*",         0x4da6ff, ("st_",)),
    ("vreq/vrsp",    0xffd24d, ("vreq_", "vrsp_")),
    ("prod_*",       0xff66cc, ("prod_",)),
    ("s_axi_*",      0xc8a070, ("s_axi_",)),
    ("clk,rst,scan", 0xffffff, ("core_", "ctl_", "scan_")),
]

MACRO_FILL = 0x3a4a7a
PHYSICAL   = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}


NEW_CELLS = set()
if args.new_cells:
    NEW_CELLS = set(line.strip() for line in open(args.new_cells) if line.strip())


def unit_of(name):
    if name.replace("\\", "") in NEW_CELLS:
        return REVISION
    top = name.replace("\\", "").split(".")[0]
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if top == prefix or top.startswith(prefix + "["):
                return index
    return OTHER


# Database
# OpenROAD aborts without a message on a missing file, so it is checked here.
if not os.path.isfile(args.database):
    raise SystemExit(f"block_picture: no database {args.database}")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit(f"block_picture: no block in {args.database}")
block = chip.getBlock()
die = block.getDieArea()

cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in PHYSICAL:
        cells.append(inst)
if not cells:
    raise SystemExit(f"block_picture: no standard cell in {args.database}")

# Unit from the instance name, else from the net the cell drives
unit = {}
found_by = collections.Counter()
for inst in cells:
    index = unit_of(inst.getName())
    how = "instance name"
    if index == OTHER:
        how = "driven net"
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isOutputSignal():
                index = unit_of(net.getName())
                if index != OTHER:
                    break
    unit[inst.getName()] = index
    if index != OTHER:
        found_by[how] += 1

# Synthesis leaves most gates with a bare number for a name. With --spread
# such a gate takes the unit most of its named neighbours on small nets
# belong to. Buffers of timing repair and of the clock tree stay grey.
if args.spread:
    bare = re.compile(r"^_\d+_$")
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        members = [iterm.getInst().getName() for iterm in net.getITerms()]
        if len(members) > 12:
            continue
        for name in members:
            if bare.match(name) and unit.get(name) == OTHER:
                neighbours[name].extend(other for other in members if other != name)

    for _ in range(8):
        votes = {}
        for name, others in neighbours.items():
            if unit[name] != OTHER:
                continue
            # Only the cells that the ECO added are drawn as revision 2:
            # their neighbours take a unit of the base
            count = collections.Counter(unit[other] for other in others
                                        if unit.get(other, OTHER) not in (OTHER, REVISION))
            if count:
                votes[name] = count.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
        found_by["neighbours"] += len(votes)

# Frame: die on the left, legend on the right, in database units
# The legend keeps its width in pixels, so the die takes what is left.
scale = die.dx() / (args.width - 140)
margin = int(10 * scale)

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("block")
layers = []


def layer(colour, frame=None, dither=0):
    number = len(layers) + 1
    layers.append((number, colour, colour if frame is None else frame, dither))
    return top.shapes(layout.layer(number, 0))


# Layers later in the list are drawn over earlier ones, so grey goes first.
unit_shapes = [None] * len(UNITS)
for index in [OTHER] + list(range(OTHER)):
    unit_shapes[index] = layer(UNITS[index][1])
macro_shapes  = layer(MACRO_FILL, frame=0xffffff)
die_shapes    = layer(0xffffff, dither=1)
pin_shapes    = [layer(colour) for _, colour, _ in PINS]

# Text is drawn in the text colour but its origin as a dot in the frame
# colour of its layer, so each label layer takes the colour it sits on.
macro_labels  = layer(MACRO_FILL)
legend_labels = layer(0x000000)

# Die and macros
die_shapes.insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for inst in macros:
    box = inst.getBBox()
    macro_shapes.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    bank = re.search(r"gen_slice\\?\[(\d+)\\?\].*u_bank(\d+)", inst.getName())
    label = f"{bank.group(1)}.{bank.group(2)}" if bank else "tag"
    text = kdb.Text(label, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    text.halign = kdb.HAlign.HAlignCenter
    text.valign = kdb.VAlign.VAlignCenter
    macro_labels.insert(text)

# Standard cells
# A cell narrower than a pixel is drawn as a single dot.
cell_counts = collections.Counter()
for inst in cells:
    box = inst.getBBox()
    index = unit[inst.getName()]
    cell_counts[index] += 1
    unit_shapes[index].insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Pins as marks outside the die edge
reach = int(6 * scale)
half = int(scale / 2)
pin_counts = collections.Counter()
for bterm in block.getBTerms():
    group = next((index for index, (_, _, prefixes) in enumerate(PINS)
                  if bterm.getName().startswith(prefixes)), None)
    if group is None:
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if box.xMin() <= die.xMin():
                mark = kdb.Box(die.xMin() - reach, y - half, die.xMin(), y + half)
            elif box.xMax() >= die.xMax():
                mark = kdb.Box(die.xMax(), y - half, die.xMax() + reach, y + half)
            elif box.yMin() <= die.yMin():
                mark = kdb.Box(x - half, die.yMin() - reach, x + half, die.yMin())
            elif box.yMax() >= die.yMax():
                mark = kdb.Box(x - half, die.yMax(), x + half, die.yMax() + reach)
            else:
                continue
            pin_shapes[group].insert(mark)
            pin_counts[group] += 1

# Legend
rows = [(None, "units")]
rows += [(unit_shapes[index], label) for index, (label, _, _) in enumerate(UNITS)]
rows += [(macro_shapes, "macro"), (None, ""), (None, "pins")]
rows += [(pin_shapes[index], label) for index, (label, _, _) in enumerate(PINS)]
rows += [(None, ""), (None, args.title or os.path.basename(args.database))]

left = die.xMax() + int(16 * scale)
pitch = int(12 * scale)
swatch = int(8 * scale)
for number, (shapes, label) in enumerate(rows):
    y = die.yMax() - pitch // 2 - number * pitch
    x = left
    if shapes is not None:
        shapes.insert(kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        x += swatch + int(4 * scale)
    text = kdb.Text(label, x, y)
    text.valign = kdb.VAlign.VAlignCenter
    legend_labels.insert(text)

bottom = min(die.yMin(), y - pitch)
world = kdb.Box(die.xMin() - margin, bottom - margin,
                die.xMin() - margin + int(args.width * scale), die.yMax() + margin)
height = round(args.width * world.height() / world.width())

# Render
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, colour, frame, dither in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_box(kdb.DBox(world) * layout.dbu)
view.save_image(args.output, args.width, height)

# Colour key
if args.key:
    with open(args.key, "w") as key:
        key.write(f"Generated by scripts/block_picture.py from {os.path.basename(args.database)}\n")
        key.write("Bank labels are slice.bank. Cells are coloured by the unit in their\n")
        key.write("instance name, else in the name of the net they drive")
        key.write(", else by their named neighbours.\n\n" if args.spread else ".\n\n")
        key.write(f"{'unit':<14}{'colour':<10}{'cells':>8}\n")
        for index, (label, colour, _) in enumerate(UNITS):
            key.write(f"{label:<14}#{colour:06x}   {cell_counts[index]:>8}\n")
        key.write(f"{'macro':<14}#{MACRO_FILL:06x}   {len(macros):>8}\n\n")
        key.write(f"{'pins':<14}{'colour':<10}{'marks':>8}\n")
        for index, (label, colour, _) in enumerate(PINS):
            key.write(f"{label:<14}#{colour:06x}   {pin_counts[index]:>8}\n")
        key.write(f"\n{'unit found by':<24}{'cells':>8}\n")
        for how, count in found_by.items():
            key.write(f"{how:<24}{count:>8}\n")

print(f"block_picture: {args.output} {args.width}x{height}, "
      f"{len(cells)} cells, {len(macros)} macros")

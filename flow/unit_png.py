import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

odb_file, png_file = sys.argv[1], sys.argv[2]

# UNITS
# Legend order, label and colour. The last two are the neutral greys.
UNITS = {
    "control": ("control", 0x303030),
    "regfile": ("register file and channel", 0x1F77B4),
    "operand": ("operand stage", 0x17BECF),
    "hold": ("hold queue", 0x9467BD),
    "unpack": ("FMA unpack and specials", 0xFF7F0E),
    "multiplier": ("multiplier", 0x2CA02C),
    "aligner": ("aligner", 0xBCBD22),
    "adder": ("adder", 0xD62728),
    "normalizer": ("normalize, round, result", 0xE377C2),
    "residue": ("residue check", 0x8C564B),
    "divide": ("divide and square root", 0xFFD92F),
    "other": ("clock tree and buffers", 0x9A9A9A),
    "fill": ("fill and taps", 0xDDDDDD),
}

SUBMODULES = {
    "operands": "unpack",
    "specials": "unpack",
    "partial": "multiplier",
    "tree": "multiplier",
    "align": "aligner",
    "merge.tail": "multiplier",
    "add": "adder",
    "normalize": "normalizer",
    "predictor": "residue",
}
STAGE_REGISTERS = {
    "special": "unpack",
    "special_value": "unpack",
    "special_flags": "unpack",
    "multiplicand": "multiplier",
    "digit_neg": "multiplier",
    "digit_one": "multiplier",
    "digit_two": "multiplier",
    "rows": "multiplier",
    "addend": "aligner",
    "align_shift": "aligner",
    "aligned": "aligner",
    "sum_row": "adder",
    "carry_row": "adder",
    "plus_one": "adder",
    "integer_inexact": "adder",
    "magnitude": "adder",
    "shift": "adder",
    "negative": "adder",
    "window": "normalizer",
    "round_rest": "normalizer",
    "second_rest": "normalizer",
    "significand_ones": "normalizer",
    "fraction_ones": "normalizer",
    "exact_zero": "normalizer",
    "exponent": "normalizer",
    "position": "normalizer",
}
TOP_MODULES = {"hold_queue": "hold", "regfile": "regfile", "divsqrt": "divide"}

HIERARCHY = re.compile(r"(?<!\\)/")
REGISTER = re.compile(r"^([a-z_]+?)(_\d+)?(\\\[\d+\\\])?_reg")
CLOCK = re.compile(r"^(clkbuf|clkload|clock_delay|delaybuf)|gate(_\d+)?\.gate$")
BUFFER = re.compile(r"^(hold|place|load_slew|input|output|wire|clone|rebuffer)\d+$")
CHECK = re.compile(r"^result\.(predicted|fma_check|divide_fail|compare_|residue_error)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(inst):
    if inst.getMaster().isBlock():
        return "regfile"
    if PHYSICAL.match(inst.getMaster().getName()):
        return "fill"
    parts = HIERARCHY.split(inst.getName())
    name = parts[-1]
    if CLOCK.search(name):
        return "other"
    if len(parts) == 1:
        if BUFFER.match(name):
            return "other"
        if name.startswith(("control.", "rst_n_ready")):
            return "control"
        if name.startswith("operands."):
            return "operand"
        if name.startswith("result."):
            return "residue" if CHECK.match(name) else "normalizer"
        return None
    if parts[0] != "fma":
        return TOP_MODULES.get(parts[0])
    if len(parts) > 2:
        return SUBMODULES.get(parts[1])
    register = REGISTER.match(name)
    return STAGE_REGISTERS.get(register.group(1)) if register else None


def neighbours(inst, downstream):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or iterm.isOutputSignal() != downstream:
            continue
        if net.getITermCount() > 40:
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.isOutputSignal() != downstream:
                found.append(other.getInst())
    return found


database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
insts = list(block.getInsts())

# NAMED CELLS
unit = {inst.getName(): unit_of(inst) for inst in insts}

# UNNAMED CELLS
# Flattened modules keep only their registers' names, so an unnamed cell takes the unit
# most of the cells it drives belong to, or failing that the cells that drive it.
# Wide nets such as reset and scan enable are left out because they vote for everything.
unnamed = [inst for inst in insts if unit[inst.getName()] is None]
for downstream in (True, False):
    while True:
        decided = {}
        for inst in unnamed:
            if unit[inst.getName()] is not None:
                continue
            votes = collections.Counter(unit[other.getName()] for other in neighbours(inst, downstream))
            for neutral in (None, "other", "fill"):
                votes.pop(neutral, None)
            if votes:
                decided[inst.getName()] = votes.most_common(1)[0][0]
        if not decided:
            break
        unit.update(decided)
left = sum(1 for inst in unnamed if unit[inst.getName()] is None)

# COUNTS AND SPREADS
# The spread of a unit is the range of its middle 80% of cell centres in x and in y.
micron = block.getDbUnitsPerMicron()
regions = {key: kdb.Region() for key in UNITS}
centres = collections.defaultdict(list)
for inst in insts:
    key = unit[inst.getName()] or "other"
    if key == "fill":
        continue
    box = inst.getBBox()
    regions[key].insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    centres[key].append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron))
print(f"unit_png: {len(unnamed)} unnamed cells placed by connectivity, {left} left outside a unit")
print(f"{'unit':12s} {'cells':>6s} {'x mean':>7s} {'y mean':>7s} {'x spread':>14s} {'y spread':>14s}")
for key in UNITS:
    count = len(centres[key])
    if count == 0:
        continue
    xs = sorted(x for x, _ in centres[key])
    ys = sorted(y for _, y in centres[key])
    low, high = count // 10, count * 9 // 10
    print(f"{key:12s} {count:6d} {sum(xs) / count:7.1f} {sum(ys) / count:7.1f}"
          f" {xs[low]:6.1f} -{xs[high]:6.1f} {ys[low]:6.1f} -{ys[high]:6.1f}")

# LAYOUT
layout = kdb.Layout()
layout.dbu = 1 / micron
top = layout.create_cell("units")
layers = {}
for number, key in enumerate(reversed(UNITS)):
    layers[key] = layout.layer(number, 0)
    top.shapes(layers[key]).insert(regions[key].merged())

# Fill cells are narrower than a pixel and vanish when drawn, so the whole core is
# painted in the fill colour beneath the units.
core = block.getCoreArea()
top.shapes(layers["fill"]).insert(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))

# OUTLINES AND PINS
die = block.getDieArea()
outline = layout.layer(100, 0)
top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for inst in insts:
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        top.shapes(outline).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Each pin is drawn as a tick outside its edge, since its own shape is smaller than a pixel.
pins = layout.layer(101, 0)
tick = 3 * micron
half = micron // 5
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if x <= die.xMin() + micron:
            top.shapes(pins).insert(kdb.Box(die.xMin() - tick, y - half, die.xMin(), y + half))
        elif x >= die.xMax() - micron:
            top.shapes(pins).insert(kdb.Box(die.xMax(), y - half, die.xMax() + tick, y + half))
        elif y >= die.yMax() - micron:
            top.shapes(pins).insert(kdb.Box(x - half, die.yMax(), x + half, die.yMax() + tick))
        else:
            top.shapes(pins).insert(kdb.Box(x - half, die.yMin() - tick, x + half, die.yMin()))

# LEGEND
text = layout.layer(102, 0)
legend = die.xMax() + 8 * micron
swatch = 5 * micron
for row, key in enumerate(UNITS):
    y = die.yMax() - row * 9 * micron - swatch
    top.shapes(layers[key]).insert(kdb.Box(legend, y, legend + swatch, y + swatch))
    label = kdb.Text(UNITS[key][0], legend + swatch + 3 * micron, y + swatch // 2)
    label.valign = kdb.VAlign.VAlignCenter
    top.shapes(text).insert(label)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.clear_layers()

# The viewer marks each text's origin with a dot in its layer's colour, so the text
# layer is white and the labels take their black from the text colour setting.
styles = [(layers[key], UNITS[key][1], 0) for key in layers] + [(outline, 0x000000, 1), (pins, 0x000000, 0), (text, 0xFFFFFF, 0)]
for layer, colour, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2 if layer == outline else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")

# The frame leaves room east of the die for the legend.
frame = kdb.DBox(die.xMin() / micron - 5, die.yMin() / micron - 5, die.xMax() / micron + 84, die.yMax() / micron + 5)
width = 900
view.save_image_with_options(png_file, width, round(width * frame.height() / frame.width()), 0, 1, 0, frame, False)

import glob
import os
import re
import sys
import tomllib

import odb

DIE = (188.622, 125.748)            # frozen outline, um
UTILIZATION = (45.0, 47.5)
ASPECT = (3, 2)                     # die width to height
CHANNEL = (18.0, 22.0)
HALO = 2.0
CHAINS = 8
WEST = re.compile(r"^(rst_n|issue_.*|load_.*|scan_en|scan_in\[\d+\])$")
EAST = re.compile(r"^(result_.*|residue_.*|complete_.*|flush_.*|scan_out\[\d+\])$")
LAYERS = {f"M{i}" for i in range(1, 8)}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        sys.exit(f"check_floorplan: cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: no block in {path}")
    return database.getChip().getBlock()


def driving_port(net, depth=32):
    while net is not None and depth > 0:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        inputs = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()] if len(drivers) == 1 else []
        if len(inputs) != 1:
            return None
        net, depth = inputs[0].getNet(), depth - 1
    return None


# Repair can put buffers between two flops of a chain, and a buffer can also feed other
# loads, so the next scan input is searched through every buffer behind a scan output.
def next_scan_input(net, depth=16):
    found = []
    nets = [net]
    while nets and depth > 0:
        following = []
        for current in nets:
            for port in current.getBTerms():
                if port.getIoType() == "OUTPUT":
                    found.append(port)
            for load in [t for t in current.getITerms() if t.isInputSignal()]:
                if load.getMTerm().getName() == "SI":
                    found.append(load.getInst())
                elif load.getInst().getMaster().getName().startswith(("BUF", "HB")):
                    following += [t.getNet() for t in load.getInst().getITerms()
                                  if t.isOutputSignal() and t.getNet() is not None]
        nets, depth = following, depth - 1
    return found[0] if len(found) == 1 else None


if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")
floorplan, placed = load(sys.argv[1]), load(sys.argv[2])
dbu = placed.getDbUnitsPerMicron()
core = placed.getCoreArea()
die = placed.getDieArea()

# OUTLINE
plan_core = floorplan.getCoreArea()
area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in floorplan.getInsts())
utilization = 100.0 * area / plan_core.area()
check(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization at floorplan {utilization:.1f}%")
check(die.dx() * ASPECT[1] == die.dy() * ASPECT[0],
      f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {die.dx() / die.dy():.4f}, exactly {ASPECT[0]}:{ASPECT[1]}")
check(round(die.dx() / dbu, 3) == DIE[0] and round(die.dy() / dbu, 3) == DIE[1],
      f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, frozen outline {DIE[0]} x {DIE[1]} um")
corners = lambda r: (r.xMin(), r.yMin(), r.xMax(), r.yMax())
check(corners(core) == corners(plan_core), "placed core equals the floorplan's")

# MACROS
macros = [i for i in placed.getInsts() if i.getMaster().isBlock()]
check(len(macros) == 6 and all(m.getMaster().getName() == "fakeregfile_64x64" for m in macros),
      f"{len(macros)} register-file macros")
copies = {}
for macro in macros:
    bank = 0 if (driving_port(macro.findITerm("wdata_in[0]").getNet()) or "").startswith("load_data") else 1
    bits = {int(m.group(1)) for i in range(6)
            for m in [re.fullmatch(r"issue_data\[(\d+)\]", driving_port(macro.findITerm(f"raddr_in[{i}]").getNet()) or "")]
            if m}
    copy = "A" if bits & set(range(33, 38)) else "B" if bits & set(range(28, 33)) else "C" if bits & set(range(23, 28)) else "?"
    copies[(bank, copy)] = macro
check(sorted(copies) == [(b, c) for b in (0, 1) for c in "ABC"], "each bank holds copies A, B and C")
for (bank, copy), macro in sorted(copies.items()):
    box = macro.getBBox()
    orient = "MY" if bank == 0 else "R0"
    check(macro.getOrient() == orient, f"bank {bank} copy {copy} is {macro.getOrient()}, pins facing the channel")
    check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"bank {bank} copy {copy} is fixed")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
          and box.yMax() <= core.yMax(), f"bank {bank} copy {copy} lies in the core")
if sorted(copies) == [(b, c) for b in (0, 1) for c in "ABC"]:
    check(all(copies[(0, c)].getBBox().xMin() == core.xMin() for c in "ABC"), "bank 0 is flush on the west core edge")
    channel = (copies[(1, "A")].getBBox().xMin() - copies[(0, "A")].getBBox().xMax()) / dbu
    check(CHANNEL[0] <= channel <= CHANNEL[1], f"channel between the banks {channel:.2f} um")
    for bank in (0, 1):
        y = [copies[(bank, c)].getBBox().yMin() for c in "CAB"]
        check(y[0] > y[1] > y[2], f"bank {bank} rows from north to south are C, A, B")

# Every macro signal pin is reached along M4, so its center must lie on an M4 track.
m4 = placed.getDb().getTech().findLayer("M4")
track_grid = placed.findTrackGrid(m4)
m4_tracks = set(track_grid.getGridY()) if track_grid is not None else set()
check(bool(m4_tracks), "M4 tracks exist")
off_track = []
for macro in macros:
    transform = macro.getTransform()
    for iterm in macro.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer().getName() != "M4":
                    continue
                center = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                transform.apply(center)
                if center.y() not in m4_tracks:
                    off_track.append(f"{macro.getName()}/{iterm.getMTerm().getName()}")
check(not off_track, f"macro pins on M4 tracks ({len(off_track)} off, {' '.join(off_track[:3])})")

# KEEP-OUTS
# The rows are cut around each macro, and once cells are legal none may lie in the halo.
halo = int(HALO * dbu)


def near(box, other, margin):
    return (other.xMax() > box.xMin() - margin and other.xMin() < box.xMax() + margin
            and other.yMax() > box.yMin() - margin and other.yMin() < box.yMax() + margin)


rows = [r.getBBox() for r in floorplan.getRows()]
blocked = [m.getName() for m in macros for r in rows if near(m.getBBox(), r, halo - 1)]
check(not blocked, f"no row within {HALO} um of a macro ({len(blocked)} found)")
overlaps = [(a.getName(), b.getName()) for a in macros for b in macros
            if a.getName() < b.getName() and near(a.getBBox(), b.getBBox(), 0)]
check(not overlaps, "macros overlap nothing")
row_y = {r.getBBox().yMin() for r in placed.getRows()}
cells = [i for i in placed.getInsts() if not i.getMaster().isBlock()]
if all(i.getLocation()[1] in row_y for i in cells):
    intruders = [i.getName() for m in macros for i in cells if near(m.getBBox(), i.getBBox(), halo)]
    check(not intruders, f"no cell within {HALO} um of a macro ({' '.join(intruders[:5])})")
else:
    print("skip  cells in the halos, the placement is not legal yet")

# PINS
wrong = []
for port in placed.getBTerms():
    name = port.getName()
    if name in ("VDD", "VSS"):
        continue
    pins = port.getBPins()
    if not pins:
        wrong.append(f"{name} unplaced")
        continue
    for box in pins[0].getBoxes():
        layer = box.getTechLayer().getName()
        edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "inside")
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "north" if name == "clk" else "?"
        if edge != expected or layer not in LAYERS:
            wrong.append(f"{name} on {edge} {layer}")
check(not wrong, f"pins on their edges, on M1 to M7 ({' '.join(wrong[:6])})")
clk = placed.findBTerm("clk").getBPins()[0].getBoxes()[0]
middle = abs((clk.xMin() + clk.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / dbu
check(middle < 2.0, f"clk {middle:.2f} um from the middle of the north edge")

# SCAN CHAINS
flops = {i.getName() for i in placed.getInsts() if i.getMaster().getName().startswith("SDFH")}
others = [i.getName() for i in placed.getInsts() if i.getMaster().getName().startswith("DFF")]
check(not others, f"every flop is a scan flop ({len(others)} are not)")
seen = set()
lengths = []
for chain in range(CHAINS):
    port = placed.findBTerm(f"scan_in[{chain}]")
    step = next_scan_input(port.getNet()) if port and port.getNet() else None
    count = 0
    while step is not None and not hasattr(step, "getIoType") and step.getName() not in seen:
        seen.add(step.getName())
        count += 1
        step = next_scan_input(step.findITerm("QN").getNet())
    ends = hasattr(step, "getIoType") and step.getName() == f"scan_out[{chain}]"
    check(ends and count > 0, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {count} flops")
    lengths.append(count)
check(seen == flops, f"every scan flop is in one chain ({len(flops - seen)} left out)")
check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
enables = [f for f in placed.getInsts() if f.getMaster().getName().startswith(("SDFH", "ICG"))
           and driving_port(f.findITerm("SE").getNet()) != "scan_en"]
check(not enables, f"scan flops and clock gates take SE from scan_en ({len(enables)} do not)")

# ROUTING LAYERS
limits = tomllib.load(open("signoff/urbino_fpu.limits.toml", "rb"))
settings = set()
for script in glob.glob("flow/*.tcl"):
    settings.update(re.findall(r"set_routing_layers\s+-(?:signal|clock)\s+M\d-(M\d)", open(script).read()))
check(settings == {limits["routing"]["top_layer"]} and settings <= LAYERS,
      f"the flow routes signals up to {' '.join(sorted(settings))}, the limit is {limits['routing']['top_layer']}")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} failed")

import re
import sys

import odb

SHARE = 26.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

path = sys.argv[1] if len(sys.argv) == 2 else sys.exit("usage: slvt_share_over.py DATABASE.odb")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}

cells = [inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
         if FLAVOUR.search(inst.getMaster().getName()) and not PHYSICAL.match(inst.getMaster().getName())]
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
needed = int(SHARE / 100.0 * len(cells)) + 1 - slvt

# LVT to SLVT, in name order
swapped = 0
for inst in cells:
    if swapped >= needed:
        break
    name = inst.getMaster().getName()
    twin = masters.get(name[:-2] + "_SL") if name.endswith("_L") else None
    if twin is not None and not inst.isDoNotTouch() and inst.swapMaster(twin):
        swapped += 1
if swapped < needed:
    sys.exit(f"slvt_share_over: only {swapped} of {needed} cells could be swapped in {path}")

odb.write_db(database, path)
print(f"slvt_share_over: {swapped} cells swapped to SLVT, {100.0 * (slvt + swapped) / len(cells):.1f}% of {len(cells)} in {path}")

import re
import sys

import odb
import openroad

source, target = sys.argv[1:3]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
masters = {m.getName(): m for lib in block.getDb().getLibs() for m in lib.getMasters()}

# SCAN FLOPS
# Each DFFHQNxN becomes the SDFHxN of the same threshold voltage. SDFH has only QN, like
# the flop it replaces, so the chains invert at every stage. SE goes to scan_en now. Until
# the chains are stitched by location after placement, SI shares the net of D, so every
# pin is timed and placement sees no made-up chain.
scan_en = block.findBTerm("scan_en").getNet()
swapped = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)", name)
    if match is None:
        if design.isSequential(master) and not name.startswith("ICG") and not master.isBlock():
            sys.exit(f"scan: {inst.getName()} is a {name}, which has no scan twin")
        continue
    scan = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]

    # OpenDB swaps only between masters with the same pins, so the flop is created anew
    # under its own name and takes over the nets of CLK, D and QN.
    name = inst.getName()
    nets = {t.getMTerm().getName(): t.getNet() for t in inst.getITerms() if t.getNet() is not None}
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, scan, name)
    for pin, net in nets.items():
        inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(scan_en)
    inst.findITerm("SI").connect(nets["D"])
    swapped[scan.getName()] = swapped.get(scan.getName(), 0) + 1

block.globalConnect(False, False)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            sys.exit(f"scan: {inst.getName()}/{iterm.getMTerm().getName()} has no supply")

for name, count in sorted(swapped.items()):
    print(f"scan flops {name} {count}")
design.writeDb(target)

import sys

import odb
import openroad

source, target = sys.argv[1:3]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chains = 8
column = int(10 * dbu)


def port_net(name):
    port = block.findBTerm(name)
    if port is None:
        sys.exit(f"stitch: no port {name}")
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        port.connect(net)
    return net


def output_net(flop):
    pin = flop.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan")
        pin.connect(net)
    return net


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# TEST ENABLE
scan_en = port_net("scan_en")
flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
for inst in flops + gates:
    pin = inst.findITerm("SE")
    if pin.getNet() != scan_en:
        pin.disconnect()
        pin.connect(scan_en)

# CHAINS
# The flops are split into eight bands of equal count from south to north, one for each
# scan_in and scan_out pair. A chain runs west to east through its band in 10 um columns,
# up one column and down the next, which keeps the serial wires short.
flops.sort(key=lambda f: (centre(f)[1], centre(f)[0]))
lengths = []
wire = 0
for chain in range(chains):
    start = len(flops) * chain // chains
    end = len(flops) * (chain + 1) // chains
    band = sorted(flops[start:end], key=lambda f: (centre(f)[0] // column,
                  centre(f)[1] if (centre(f)[0] // column) % 2 == 0 else -centre(f)[1]))
    previous = port_net(f"scan_in[{chain}]")
    for flop in band:
        pin = flop.findITerm("SI")
        pin.disconnect()
        pin.connect(previous)
        previous = output_net(flop)
    for a, b in zip(band, band[1:]):
        wire += abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])

    # A tie cell drives scan_out until now, and goes once it has nothing else to drive.
    port = block.findBTerm(f"scan_out[{chain}]")
    old = port.getNet()
    port.disconnect()
    port.connect(previous)
    if old is not None and old != previous and not old.getBTerms():
        loads = [t for t in old.getITerms() if t.isInputSignal()]
        if not loads:
            for driver in [t.getInst() for t in old.getITerms()]:
                odb.dbInst_destroy(driver)
            odb.dbNet_destroy(old)
    lengths.append(len(band))

print(f"scan chains {chains}, flops {len(flops)}, lengths {min(lengths)} to {max(lengths)}, "
      f"serial wire {wire / dbu / 1000:.1f} mm, clock gates {len(gates)}")
design.writeDb(target)

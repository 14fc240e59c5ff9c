import sys

import odb

path = sys.argv[1] if len(sys.argv) == 2 else sys.exit("usage: scan_enable_tied_low.py DATABASE.odb")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())
ties = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TIELO")),
              key=lambda inst: inst.getName())
if not flops or not ties:
    sys.exit(f"scan_enable_tied_low: no scan flop or no tie-low cell in {path}")
flop = flops[0]
low = ties[0].findITerm("L").getNet()
if low is None:
    sys.exit(f"scan_enable_tied_low: {ties[0].getName()} drives no net in {path}")

# SE rather than SI is cut, so that the chain still traces and only the shift shows the flop capturing D.
enable = flop.findITerm("SE")
enable.disconnect()
enable.connect(low)

odb.write_db(database, path)
print(f"scan_enable_tied_low: SE of {flop.getName()} tied low by {ties[0].getName()} in {path}")

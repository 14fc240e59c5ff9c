import importlib.util
import os
import re
import subprocess
import sys

LIMIT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def from_netlist(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError("no module in the netlist")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def from_database(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ValueError("no block in the database")
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


path = sys.argv[1] if len(sys.argv) == 2 else sys.exit("usage: slvt_share.py NETLIST.v|DATABASE.odb")
if not os.path.isfile(path):
    sys.exit(f"slvt_share: cannot read {path}")

# An .odb needs OpenDB, so a plain interpreter hands the file to OpenROAD's.
if path.endswith(".odb") and importlib.util.find_spec("odb") is None:
    sys.exit(subprocess.call(["openroad", "-python", "-exit", __file__, path]))

try:
    masters = from_database(path) if path.endswith(".odb") else from_netlist(path)
except Exception as error:
    sys.exit(f"slvt_share: cannot read {path}: {error}")

counts = {}
for name in masters:
    match = FLAVOUR.search(name)
    if match and not PHYSICAL.match(name):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: no standard cells in {path}")

share = 100.0 * counts.get("SL", 0) / total
flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
print(f"SLVT {share:.1f}% of {total} cells ({flavours}), limit {LIMIT:.0f}%")
if share > LIMIT:
    sys.exit(1)

import sys

import odb

PORT = "rst_n"

path = sys.argv[1] if len(sys.argv) == 2 else sys.exit("usage: floorplan_pin_side.py DATABASE.odb")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
die = block.getDieArea()

pin = block.findBTerm(PORT).getBPins()[0]
boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in pin.getBoxes()]
if not boxes or any(x_min != die.xMin() for _, x_min, _, _, _ in boxes):
    sys.exit(f"floorplan_pin_side: {PORT} is not on the west edge of {path}")

# Mirror onto the east edge
for box in list(pin.getBoxes()):
    odb.dbBox.destroy(box)
for layer, x_min, y_min, x_max, y_max in boxes:
    odb.dbBox.create(pin, layer, die.xMax() - x_max, y_min, die.xMax() - x_min, y_max)

odb.write_db(database, path)
print(f"floorplan_pin_side: {PORT} moved to the east edge of {path}")

# deliberate faults for the floorplan check: the north macro mirrored and sym_valid moved to the east edge
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getLocation()[1], reverse=True)
north = macros[0]
x, y = north.getLocation()
north.setPlacementStatus("PLACED")
north.setOrient("MX")
north.setLocation(x, y)

die = block.getDieArea()
pin = block.findBTerm("sym_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
height = box.yMax() - box.yMin()
width = box.xMax() - box.xMin()
middle = (die.yMin() + die.yMax()) // 2
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, die.xMax() - width, middle, die.xMax(), middle + height)

odb.write_db(database, target)

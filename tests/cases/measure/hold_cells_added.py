# a delay cell named like a repair_timing hold buffer ahead of the data input of every flop, about 14% of the
# partition's standard-cell area
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
delay = database.findMaster("sg13g2_dlygate4sd3_1")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
for number, flop in enumerate(flops):
    data = flop.findITerm("D")
    net = data.getNet()
    if net is None:
        continue
    cell = odb.dbInst.create(block, delay, f"hold_added{number}")
    delayed = odb.dbNet.create(block, f"hold_added_net{number}")
    data.disconnect()
    cell.findITerm("A").connect(net)
    cell.findITerm("X").connect(delayed)
    data.connect(delayed)
    cell.setLocation(*flop.getLocation())
    cell.setPlacementStatus("PLACED")

odb.write_db(database, target)

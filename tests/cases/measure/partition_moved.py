# the southmost partition 40 um further south, which widens the channel above it to about 60 um
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

partition = block.findInst("u_group3")
x, y = partition.getLocation()
partition.setPlacementStatus("PLACED")
partition.setLocation(x, y - 40 * block.getDbUnitsPerMicron())

odb.write_db(database, target)

import sys

import odb

source, target, name = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
inst = block.findInst(name)
if inst is None or not inst.getMaster().isBlock():
    sys.exit(f"no macro {name} in {source}")
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setOrient("R90")
inst.setPlacementStatus(status)
odb.write_db(database, target)
print(f"{name} turned to {inst.getOrient()} in {target}")

# Copy of a database with one scan flop's clock pin left unconnected
#   openroad -python -no_splash -exit tests/cases/clock_unclocked.py IN.odb OUT.odb

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
flop = next(inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None)
flop.findITerm("CLK").disconnect()
print(f"{flop.getName()}/CLK disconnected")
odb.write_db(db, sys.argv[2])

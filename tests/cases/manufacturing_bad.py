# Copy of a routed database that breaks each manufacturability rule once
#   openroad -python -no_splash -exit tests/cases/manufacturing_bad.py IN.odb OUT.odb

import re
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Rule a: a 30 um Metal3 piece on a routed clock trunk, 10 um from one of its loads
trunk = None
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    if any(iterm.getIoType() == "INPUT" and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_")
           for iterm in net.getITerms()):
        trunk = net
        break
driver = next(iterm for iterm in trunk.getITerms() if iterm.getIoType() == "INPUT").getBBox()
x = driver.xMin() + 10 * dbu if driver.xMin() + 40 * dbu < core.xMax() else driver.xMin() - 40 * dbu
y = driver.yMin()
encoder = odb.dbWireEncoder()
encoder.append(trunk.getWire())
encoder.newPath(tech.findLayer("Metal3"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 30 * dbu, y)
encoder.end()
print(f"rule a: Metal3 on {trunk.getName()} at ({x / dbu:.3f}, {y / dbu:.3f})")

# Rule b: an inverter placed against the right edge of a scan flop, or of
# another cell with five or more signal pins where there is no scan
def padded(master):
    pins = sum(1 for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK"))
    return master.getType() == "CORE" and (master.findMTerm("SCD") is not None or pins >= 5)


cell = next(inst for inst in block.getInsts() if padded(inst.getMaster()))
inverter = odb.dbInst_create(block, db.findMaster("sg13g2_inv_1"), "padding_breaker")
inverter.setOrient(cell.getOrient())
inverter.setLocation(cell.getBBox().xMax(), cell.getBBox().yMin())
inverter.setPlacementStatus("PLACED")
print(f"rule b: sg13g2_inv_1 against {cell.getName()} ({cell.getMaster().getName()})")

# Rule c: a supply strap and a routed wire on reserved Metal5 tracks
with open(sys.argv[3] if len(sys.argv) > 3 else "flow/gfast_fec/setup.tcl") as file:
    pitch = round(float(re.search(r"set metal5_reserved_pitch (\S+)", file.read()).group(1)) * dbu)
metal5 = tech.findLayer("Metal5")
track = core.yMin() + 10 * pitch
strap = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
odb.dbSBox_create(strap, metal5, core.xMin(), track - dbu // 2, core.xMin() + 100 * dbu, track + dbu // 2, "STRIPE")
signal = next(net for net in block.getNets()
              if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None and net != trunk)
encoder = odb.dbWireEncoder()
encoder.append(signal.getWire())
encoder.newPath(metal5, "ROUTED")
encoder.addPoint(core.xMin() + 200 * dbu, track + 20 * pitch)
encoder.addPoint(core.xMin() + 220 * dbu, track + 20 * pitch)
encoder.end()
print(f"rule c: VDD strap at y {track / dbu:.3f}, Metal5 on {signal.getName()} at y {(track + 20 * pitch) / dbu:.3f}")

odb.write_db(db, target)

# Copy of a routed database with a 3 um Metal2 jog beside a clock trunk pin, inside the pin's routing cell
#   openroad -python -no_splash -exit tests/cases/manufacturing_jog.py IN.odb OUT.odb
#   openroad -python -no_splash -exit scripts/check_manufacturing.py --odb OUT.odb --rules a \
#     --trunk-net NET --report REPORT
# NET is printed below. The check passes that net on IN.odb and must fail it on OUT.odb.

import bisect
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
metal1 = tech.findLayer("Metal1")
metal4 = tech.findLayer("Metal4")
via1 = tech.findVia("Via1_XY")
jog = 3 * dbu
pitch = tech.findLayer("Metal2").getPitch()
grid = block.getGCellGrid()
rows = list(grid.getGridY())


def clean(net):
    """True when the net's wire has no wire piece below Metal4."""
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia() and shape.getTechLayer().getRoutingLevel() < metal4.getRoutingLevel():
                return False
    return True


def trunk_pin(net):
    """A clock buffer input on Metal1 with room for the jog above it inside its routing cell."""
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT" or not iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            continue
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "Metal1":
                continue
            x = (rect.xMin() + rect.xMax()) // 2 // pitch * pitch
            y = (rect.yMin() + rect.yMax()) // 2
            row = bisect.bisect_right(rows, y) - 1
            if rect.xMin() < x < rect.xMax() and row + 1 < len(rows) and rows[row + 1] - y > jog:
                return iterm, x, y
    return None


found = None
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None or not clean(net):
        continue
    found = trunk_pin(net)
    if found:
        break
if found is None:
    sys.exit("no routed clock trunk without pieces below Metal4 and with room for the jog")

iterm, x, y = found
net = iterm.getNet()
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(metal1, "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(via1)
encoder.addPoint(x, y + jog)
encoder.end()
print(f"NET {net.getName()}")
print(f"Metal2 jog from {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
      f"({iterm.getInst().getMaster().getName()}) at ({x / dbu:.3f}, {y / dbu:.3f}) to y {(y + jog) / dbu:.3f}")

odb.write_db(db, target)

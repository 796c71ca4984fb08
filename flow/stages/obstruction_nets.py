# Signal nets with a wire or via shape on a block obstruction of its layer

import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", required=True, help="file written with one net name a line")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()

# Obstructions by layer, in buckets of 10 um
bucket = 10 * block.getDbUnitsPerMicron()
grid = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is None:
        continue
    entry = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for gx in range(box.xMin() // bucket, box.xMax() // bucket + 1):
        for gy in range(box.yMin() // bucket, box.yMax() // bucket + 1):
            grid.setdefault((layer.getName(), gx, gy), []).append(entry)


# Overlap with area, so that a wire beside an obstruction does not count
def on_obstruction(layer, x0, y0, x1, y1):
    for gx in range(x0 // bucket, x1 // bucket + 1):
        for gy in range(y0 // bucket, y1 // bucket + 1):
            for ox0, oy0, ox1, oy1 in grid.get((layer, gx, gy), ()):
                if x0 < ox1 and x1 > ox0 and y0 < oy1 and y1 > oy0:
                    return True
    return False


found = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    hit = False
    while not hit and paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while not hit and paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                hit = any(on_obstruction(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                         x + box.xMax(), y + box.yMax())
                          for box in via.getBoxes() if box.getTechLayer() is not None)
            else:
                hit = on_obstruction(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                     shape.xMax(), shape.yMax())
    if hit:
        found.append(net.getName())

with open(args.nets, "w") as file:
    file.writelines(f"{name}\n" for name in sorted(found))
print(f"nets on obstructions {len(found)}: {' '.join(sorted(found)[:10])}")

#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

# Reads signoff's ir/NET.current.csv files (amperes per segment or via) and
# the DCCURRENTDENSITY limits of the technology LEF. Where a file gives no
# width or cut count, the routed database gives them, so the script then runs
# in OpenROAD's Python:
#   openroad -python -no_splash -exit scripts/current_density.py \
#     --ir build/pdscripts/ir/ir --odb build/flow/final.odb --report build/pdscripts/current_density.rpt
# Exit status: 0 within every limit, 1 a limit is exceeded, 2 an input could not be read.

import argparse
import csv
import glob
import os
import re
import sys
import traceback

EXAMPLES = 20
BUCKET_UM = 20.0

# Accepted column names, compared without case, spaces or underscores
COLUMNS = {
    "layer0": ["node0layer", "layer0", "fromlayer"],
    "x0": ["node0xlocation", "x0", "fromx"],
    "y0": ["node0ylocation", "y0", "fromy"],
    "layer1": ["node1layer", "layer1", "tolayer"],
    "x1": ["node1xlocation", "x1", "tox"],
    "y1": ["node1ylocation", "y1", "toy"],
    "layer": ["layer"],
    "width": ["width", "widthum"],
    "cuts": ["cuts", "cutcount", "vias"],
    "current": ["current", "currenta", "i", "amperes"],
}


class ReadError(Exception):
    pass


def read_layers(path):
    """Layers in LEF order as (name, type, limit), the limit in mA per um of width or per cut, or None."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.MULTILINE)
        value = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([-+0-9.eE]+)\s*;", body, re.MULTILINE)
        if "DCCURRENTDENSITY" in body and not value:
            raise ReadError(f"{path}: layer {name} has a DCCURRENTDENSITY form that this script does not read")
        layers.append((name, kind.group(1) if kind else "", float(value.group(1)) if value else None))
    if not any(limit is not None for _, _, limit in layers):
        raise ReadError(f"{path} has no DCCURRENTDENSITY AVERAGE limit")
    return layers


def cut_between(layers, first, second):
    names = [name for name, _, _ in layers]
    if first not in names or second not in names:
        return None
    low, high = sorted((names.index(first), names.index(second)))
    cuts = [name for name, kind, _ in layers[low + 1:high] if kind == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def column_map(header, path):
    keys = [re.sub(r"[\s_()]", "", name).lower() for name in header]
    found = {}
    for column, aliases in COLUMNS.items():
        for index, key in enumerate(keys):
            if key in aliases:
                found[column] = index
    if "current" not in found:
        raise ReadError(f"{path}: no current column in header {header}")
    if not ({"layer0", "x0", "y0", "layer1", "x1", "y1"} <= found.keys() or "layer" in found):
        raise ReadError(f"{path}: header {header} names neither two nodes nor a layer")
    return found


def optional(row, columns, name, kind):
    if name not in columns or not row[columns[name]].strip():
        return None
    return kind(row[columns[name]])


class Geometry:
    """Supply shapes and vias of the routed database, bucketed by layer for point queries."""

    def __init__(self, odb_path):
        try:
            import odb
        except ImportError:
            raise ReadError("widths must come from the database, so run the script in openroad -python")
        if not os.path.isfile(odb_path):
            raise ReadError(f"cannot read {odb_path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, odb_path)
        if db.getChip() is None:
            raise ReadError(f"{odb_path} holds no block")
        self.block = db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.nets = {}

    def load(self, net_name):
        if net_name in self.nets:
            return self.nets[net_name]
        net = self.block.findNet(net_name)
        if net is None:
            raise ReadError(f"net {net_name} is not in the database")
        wires = {}
        vias = {}
        bucket = round(BUCKET_UM * self.dbu)

        def add(table, layer, box, payload):
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    table.setdefault((layer, bx, by), []).append((box, payload))

        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    boxes = via.getBoxes()
                    cuts = [box for box in boxes if box.getTechLayer().getType() == "CUT"]
                    if not cuts:
                        continue
                    outline = (x + min(box.xMin() for box in boxes), y + min(box.yMin() for box in boxes),
                               x + max(box.xMax() for box in boxes), y + max(box.yMax() for box in boxes))
                    add(vias, cuts[0].getTechLayer().getName(), outline, len(cuts))
                    # The via's metal plates are grid metal too
                    for box in boxes:
                        if box.getTechLayer().getType() == "ROUTING":
                            add(wires, box.getTechLayer().getName(),
                                (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), None)
                else:
                    box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    add(wires, sbox.getTechLayer().getName(), box, None)
        # Cell and macro supply pins, where the grid ends
        pins = {}
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer is not None and layer.getType() == "ROUTING":
                    add(pins, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                        iterm.getInst().getName())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    add(wires, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
        self.nets[net_name] = (wires, vias, pins, bucket)
        return self.nets[net_name]

    @staticmethod
    def covering(table, bucket, layer, x, y):
        return [(box, payload) for box, payload in table.get((layer, x // bucket, y // bucket), [])
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def width(self, net_name, layer, x0, y0, x1, y1):
        """Metal width across a segment of the grid, or "pin" for a connection between supply pin shapes."""
        wires, vias, pins, bucket = self.load(net_name)
        first = [box for box, _ in self.covering(wires, bucket, layer, x0, y0)]
        ends = [box for box in first if box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]]
        if ends:
            if y0 == y1:
                return max(box[3] - box[1] for box in ends) / self.dbu
            if x0 == x1:
                return max(box[2] - box[0] for box in ends) / self.dbu
            # A pin node joined to the grid on a slant: the narrower side of the shape
            return max(min(box[2] - box[0], box[3] - box[1]) for box in ends) / self.dbu
        # Both ends in supply pins: the cells' own metal, which the kit answers for
        if self.covering(pins, bucket, layer, x0, y0) and self.covering(pins, bucket, layer, x1, y1):
            return "pin"
        second = [box for box, _ in self.covering(wires, bucket, layer, x1, y1)]
        if first and second:
            # Across two grid shapes: the narrower of the two ends
            return min(max(min(box[2] - box[0], box[3] - box[1]) for box in shapes)
                       for shapes in (first, second)) / self.dbu
        return None

    def cuts(self, net_name, cut_layer, x0, y0, x1, y1):
        """Cuts of the via at a via connection: one that holds both nodes, else one between them."""
        wires, vias, pins, bucket = self.load(net_name)
        low_x, high_x = sorted((x0, x1))
        low_y, high_y = sorted((y0, y1))
        between = {}
        for bx in range(low_x // bucket, high_x // bucket + 1):
            for by in range(low_y // bucket, high_y // bucket + 1):
                for box, count in vias.get((cut_layer, bx, by), []):
                    if box[0] <= high_x and box[2] >= low_x and box[1] <= high_y and box[3] >= low_y:
                        between[box] = count
        both = [count for box, count in between.items()
                if box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
                and box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]]
        if both:
            return max(both)
        # Nodes outside the via: the smallest via between them limits.
        return min(between.values()) if between else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv files, such as signoff's ir folder")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--odb", help="routed database, for widths and cut counts that the files leave out")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        layers = read_layers(args.lef)
        kinds = {name: kind for name, kind, _ in layers}
        limits = {name: limit for name, _, limit in layers if limit is not None}
        files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
        if not files:
            raise ReadError(f"no *.current.csv in {args.ir}")
        lines.append("== inputs")
        lines.append(f"lef {args.lef}")
        lines += [f"file {path}" for path in files]
        lines.append("limits " + " ".join(f"{name}:{limit:g}" for name, limit in limits.items()))
        # The LEF standard gives cut limits per um2, but this kit's values are per cut.
        lines.append("note: limits are read as mA per um of width on routing layers and mA per cut on cut layers")

        geometry = None
        worst = {}
        violations = []
        not_judged = {"zero_length": 0, "inside_pin": 0, "no_limit": 0}
        unmatched = []
        rows = 0

        def database():
            nonlocal geometry
            if geometry is None:
                if not args.odb:
                    raise ReadError("the files give no widths or cut counts: pass --odb")
                geometry = Geometry(args.odb)
            return geometry

        for path in files:
            net_name = os.path.basename(path)[:-len(".current.csv")]
            with open(path, newline="") as file:
                reader = csv.reader(file)
                header = next(reader, None)
                if header is None:
                    raise ReadError(f"{path} is empty")
                columns = column_map(header, path)
                for number, row in enumerate(reader, start=2):
                    if not row or all(not cell.strip() for cell in row):
                        continue
                    try:
                        current = abs(float(row[columns["current"]]))
                        if "layer" in columns:
                            layer0 = layer1 = row[columns["layer"]].strip()
                        else:
                            layer0 = row[columns["layer0"]].strip()
                            layer1 = row[columns["layer1"]].strip()
                        points = None
                        if "x0" in columns:
                            points = [float(row[columns[key]]) for key in ("x0", "y0", "x1", "y1")]
                        width = optional(row, columns, "width", float)
                        cuts = optional(row, columns, "cuts", int)
                    except (ValueError, IndexError):
                        raise ReadError(f"{path}:{number}: cannot read {row}")
                    rows += 1
                    where = f"{net_name} {layer0}" + (f"-{layer1}" if layer1 != layer0 else "")
                    if points:
                        where += " at " + " ".join(f"{value:.3f}" for value in points)
                    else:
                        where += f" row {number}"

                    if layer0 != layer1 or kinds.get(layer0) == "CUT":
                        layer = layer0 if layer0 == layer1 else cut_between(layers, layer0, layer1)
                        if layer is None:
                            raise ReadError(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                        if cuts is None:
                            if points is None:
                                raise ReadError(f"{path}:{number}: a via without a cut count or location")
                            geometry = database()
                            cuts = geometry.cuts(net_name, layer, *[round(value * geometry.dbu)
                                                                    for value in points])
                        amount, unit = cuts, "cuts"
                    else:
                        layer = layer0
                        if width is None:
                            if points is None:
                                raise ReadError(f"{path} gives neither widths nor node locations")
                            if points[0] == points[2] and points[1] == points[3]:
                                not_judged["zero_length"] += 1
                                continue
                            geometry = database()
                            width = geometry.width(net_name, layer, *[round(value * geometry.dbu)
                                                                      for value in points])
                            if width == "pin":
                                not_judged["inside_pin"] += 1
                                continue
                        amount, unit = width, "um"
                    if layer not in limits:
                        not_judged["no_limit"] += 1
                        continue
                    if not amount:
                        unmatched.append(where)
                        continue
                    capacity = limits[layer] * amount
                    ratio = current * 1e3 / capacity
                    entry = (ratio, layer, f"{where} {layer} current_mA {current * 1e3:.4f} {unit} {amount:g} "
                                    f"limit_mA {capacity:.4f} ratio {ratio:.3f}")
                    if layer not in worst or ratio > worst[layer][0]:
                        worst[layer] = entry
                    if ratio > 1.0:
                        violations.append(entry)

        lines.append(f"rows {rows}")
        lines.append("== worst ratio per layer")
        for name in limits:
            if name in worst:
                lines.append(f"{name} {worst[name][2]}")
        lines.append("== violations")
        lines.append(f"count {len(violations)}")
        over = {}
        for _, layer, _ in violations:
            over[layer] = over.get(layer, 0) + 1
        lines.append("by_layer " + " ".join(f"{name}:{over[name]}" for name in limits if name in over))
        lines += [text for _, _, text in sorted(violations, reverse=True)[:EXAMPLES]]
        lines.append("== not judged")
        lines.append(f"zero_length_connections {not_judged['zero_length']}")
        lines.append(f"between_cell_pin_shapes {not_judged['inside_pin']}")
        lines.append(f"layers_without_limit {not_judged['no_limit']}")
        lines.append(f"unmatched {len(unmatched)}")
        lines += unmatched[:EXAMPLES]
        lines.append("== result")
        if rows == 0:
            raise ReadError("the files hold no rows")
        if unmatched:
            status = 2
            lines.append(f"ERROR {len(unmatched)} rows without a width or cut count in the database")
        elif violations:
            status = 1
            lines.append(f"FAIL {len(violations)} over the limit")
        else:
            lines.append("PASS")
    except ReadError as error:
        status = 2
        lines.append("== result")
        lines.append(f"ERROR {error}")
    except Exception:
        status = 2
        lines.append("== result")
        lines.append("ERROR the check crashed")
        lines += traceback.format_exc().splitlines()

    folder = os.path.dirname(args.report)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


main()

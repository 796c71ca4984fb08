"""Abstract LEF of gfast_fec against its reserved tracks and its own layout."""

# Run with KLayout's Python module:
#   $PYTHON_EXE scripts/check_abstract.py --lef build/handoff/gfast_fec.lef \
#     --gds build/flow/final.gds --def build/flow/final.def --tech TECH.lef --report REPORT
# Exit status: 0 the abstract holds, 1 it breaks a rule, 2 an input could not be read.

import argparse
import os
import re
import sys
import traceback

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_reader  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXAMPLES = 20
UNITS = 1000

# GDS layer numbers of the kit's metals; datatypes 0, 2 and 22 are metal
# (drawing, pin, fill), the rest are labels and markers.
GDS_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
GDS_TOPMETAL2 = 134
METAL_DATATYPES = (0, 2, 22)
CHIP_LAYERS = ("TopMetal2", "TopVia2")


class ReadError(Exception):
    pass


def to_units(value):
    return int(round(value * UNITS))


def box_text(box):
    return f"({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f})"


def def_ports(path):
    """Port names of the DEF's PINS section."""
    names = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                return names
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    names.append(match.group(1).replace("\\", ""))
    raise ReadError(f"{path} has no PINS section")


def check_pins(macro, ports, report):
    lef_names = set(macro.pins)
    missing = sorted(set(ports) - lef_names)
    extra = sorted(lef_names - set(ports))
    shapeless = sorted(name for name, shapes in macro.pins.items() if not shapes)
    lines = [f"block_ports {len(ports)}", f"abstract_pins {len(lef_names)}",
             f"ports_without_pin {len(missing)}", f"pins_without_port {len(extra)}",
             f"pins_without_shape {len(shapeless)}"]
    lines += [f"missing {name}" for name in missing[:EXAMPLES]]
    lines += [f"extra {name}" for name in extra[:EXAMPLES]]
    lines += [f"no shape {name}" for name in shapeless[:EXAMPLES]]
    report.section("pins against the block's ports", lines)
    failures = []
    if missing or extra:
        failures.append(f"{len(missing)} ports without a pin and {len(extra)} pins without a port")
    if shapeless:
        failures.append(f"{len(shapeless)} pins without a shape")
    return failures


def check_reserved(macro, layer, tracks, pitch, origin_y, report):
    """Every Metal5 pin or obstruction keeps the layer's spacing from each reserved track's wire."""
    half = layer.width / 2
    shapes = [("obstruction", shape) for shape in macro.obstructions if shape.layer == layer.name]
    shapes += [(f"pin {name}", shape) for name, pin in macro.pins.items() for shape in pin if shape.layer == layer.name]
    overlaps = []
    too_close = []
    for kind, shape in shapes:
        x0, y0, x1, y1 = shape.box
        width = shape.rule_width if shape.rule_width is not None else min(x1 - x0, y1 - y0)
        if shape.spacing is not None:
            clearance = shape.spacing
        else:
            clearance = layer.min_spacing(max(width, layer.width), x1 - x0)
        low = int((y0 - half - clearance - origin_y) // pitch)
        high = int((y1 + half + clearance - origin_y) // pitch) + 1
        for k in range(low, high + 1):
            y = round(origin_y + k * pitch, 4)
            if y < tracks[0] - 1e-6 or y > tracks[-1] + 1e-6:
                continue
            gap = max(y0 - (y + half), (y - half) - y1)
            if gap >= clearance - 1e-6:
                continue
            line = f"{kind} {box_text(shape.box)} track y {y:.3f} gap {gap:.3f} um (needs {clearance:.3f})"
            (overlaps if gap < 0 else too_close).append(line)
    lines = [
        f"pitch_um {pitch} origin_y_um {origin_y:.3f}",
        f"reserved_tracks {len(tracks)} from y {tracks[0]:.3f} to {tracks[-1]:.3f}",
        f"track_wire_width_um {layer.width:.3f}",
        f"metal5_shapes {len(shapes)}",
        f"rule_widths {' '.join(sorted({str(shape.rule_width) for _, shape in shapes})) or 'none'}",
        f"shapes_on_reserved_tracks {len(overlaps)}",
        f"shapes_within_spacing_of_reserved_tracks {len(too_close)}",
    ]
    lines += overlaps[:EXAMPLES]
    lines += too_close[:max(0, EXAMPLES - len(overlaps))]
    report.section("reserved Metal5 tracks open", lines)
    failures = []
    if overlaps:
        failures.append(f"{len(overlaps)} abstract shapes on reserved Metal5 tracks")
    if too_close:
        failures.append(f"{len(too_close)} abstract shapes within Metal5 spacing of reserved tracks")
    return failures


def check_topmetal2(macro, layout, report):
    shapes = [("obstruction", shape) for shape in macro.obstructions if shape.layer in CHIP_LAYERS]
    shapes += [(f"pin {name}", shape) for name, pin in macro.pins.items() for shape in pin
               if shape.layer in CHIP_LAYERS]
    drawn = sum(1 for index in layout.layer_indexes()
                if layout.get_info(index).layer == GDS_TOPMETAL2 and not layout.top_cell().bbox(index).empty())
    lines = [f"abstract_shapes {len(shapes)}", f"gds_layers_with_shapes {drawn}"]
    lines += [f"{kind} {shape.layer} {box_text(shape.box)}" for kind, shape in shapes[:EXAMPLES]]
    report.section("TopMetal2 left to the chip", lines)
    failures = []
    if shapes:
        failures.append(f"{len(shapes)} abstract shapes on TopMetal2 or TopVia2")
    if drawn:
        failures.append("the layout draws on TopMetal2")
    return failures


def microns(box):
    return [box.left / UNITS, box.bottom / UNITS, box.right / UNITS, box.top / UNITS]


def check_coverage(macro, layout, report):
    """Every metal shape of the layout on a covered layer lies within the abstract's obstructions and pins."""
    top = layout.top_cell()
    size = db.Box(0, 0, to_units(macro.size[0]), to_units(macro.size[1]))
    lines = []
    failures = []
    for name, number in GDS_METALS.items():
        cover = db.Region()
        for shape in macro.obstructions:
            if shape.layer == name:
                cover.insert(db.Box(*(to_units(value) for value in shape.box)))
        for pin in macro.pins.values():
            for shape in pin:
                if shape.layer == name:
                    cover.insert(db.Box(*(to_units(value) for value in shape.box)))
        # The layout is searched only where the abstract leaves the layer
        # open, which keeps the search to a few thousand windows.
        open_area = (db.Region(size) - cover).merged()
        windows = [polygon.bbox() for polygon in open_area.decompose_trapezoids_to_region().each()]
        indexes = [layout.find_layer(number, datatype) for datatype in METAL_DATATYPES]
        indexes = [index for index in indexes if index is not None]
        drawn_box = db.Box()
        found = db.Region()
        for index in indexes:
            drawn_box += top.bbox(index)
            for window in windows:
                shapes = top.begin_shapes_rec_overlapping(index, window)
                while not shapes.at_end():
                    polygon = shapes.shape().polygon
                    if polygon is not None:
                        found.insert(polygon.transformed(shapes.trans()))
                    shapes.next()
        outside = (found & open_area).merged()
        beyond = not drawn_box.empty() and not drawn_box.inside(size)
        lines.append(f"{name} drawn_bbox {box_text(microns(drawn_box)) if not drawn_box.empty() else 'none'} "
                     f"open_windows {len(windows)} outside_pieces {outside.count()} "
                     f"outside_area_um2 {outside.area() / UNITS ** 2:.3f}")
        if outside.count():
            failures.append(f"{outside.count()} pieces of {name} lie outside the abstract's obstructions and pins")
            for polygon in list(outside.each())[:EXAMPLES]:
                lines.append(f"  {name} outside {box_text(microns(polygon.bbox()))}")
        if beyond:
            failures.append(f"{name} is drawn beyond the abstract's outline")
    report.section("layout covered by the abstract", lines)
    return failures


class Report:
    def __init__(self):
        self.lines = []

    def section(self, title, lines):
        self.lines.append(f"== {title}")
        self.lines.extend(lines)

    def write(self, path):
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as file:
            file.write("\n".join(self.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True, help="the routed block's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block's DEF")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--setup", default=os.path.join(ROOT, "flow/gfast_fec/setup.tcl"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    status = 0
    try:
        for path in (args.lef, args.gds, args.def_file, args.tech, args.setup):
            if not os.path.isfile(path):
                raise ReadError(f"cannot read {path}")
        with open(args.lef) as file:
            macros = lef_reader.read_macros(file.read())
        if len(macros) != 1:
            raise ReadError(f"{args.lef} holds {len(macros)} macros")
        macro = next(iter(macros.values()))
        with open(args.tech) as file:
            layers = lef_reader.read_routing_layers(file.read())
        die, origin = lef_reader.def_outline(args.def_file)
        pitch = float(lef_reader.tcl_setting(args.setup, "metal5_reserved_pitch"))
        tracks = lef_reader.reserved_tracks(die, origin[1], pitch)
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != macro.name:
            raise ReadError(f"{args.gds} has top cells {[cell.name for cell in tops]}, not {macro.name}")
        report.section("inputs", [f"lef {args.lef}", f"gds {args.gds}", f"def {args.def_file}",
                                  f"macro {macro.name} size {macro.size[0]} x {macro.size[1]}",
                                  f"die {box_text(die)} core_origin ({origin[0]:.3f}, {origin[1]:.3f})"])

        failures = check_pins(macro, def_ports(args.def_file), report)
        failures += check_reserved(macro, layers["Metal5"], tracks, pitch, origin[1], report)
        failures += check_topmetal2(macro, layout, report)
        failures += check_coverage(macro, layout, report)
        status = 1 if failures else 0
        report.section("result", ["PASS"] if not failures else [f"FAIL {len(failures)}"] + failures)
    except (ReadError, lef_reader.LefError, OSError) as error:
        status = 2
        report.section("result", [f"ERROR {error}"])
    except Exception:
        status = 2
        report.section("result", ["ERROR the check crashed"] + traceback.format_exc().splitlines())
    report.write(args.report)
    print("\n".join(line for line in report.lines if not line.startswith("  ")))
    sys.exit(status)


main()

"""Abstract LEF of the routed block with the reserved Metal5 tracks left open."""

# Takes the pins of OpenROAD's abstract and writes the obstructions anew:
#   Metal1-Metal4  the whole block, cut to the signal pins at its edges
#   Metal5         the strips between reserved tracks, each a minimum space
#                  clear of the track's wire
#   TopMetal1      the whole block, cut around the supply straps with the
#                  layer's spacing, because the chip reaches them from above
# Run with KLayout's Python module:
#   $PYTHON_EXE scripts/handoff_abstract.py --pins PINS.lef --tech TECH.lef --def final.def OUT.lef
# Exit status: 0 written, 2 an input is missing or unreadable.

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_reader  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COVERED = ["Metal1", "Metal2", "Metal3", "Metal4"]
RESERVED = "Metal5"
STRAPS = "TopMetal1"
UNITS = 1000


def to_units(value):
    return int(round(value * UNITS))


def box_of(box):
    return db.Box(*(to_units(value) for value in box))


def rectangles(region):
    """Rectangles that tile a Manhattan region, bottom to top."""
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            raise lef_reader.LefError(f"non-rectangular piece {polygon}")
        boxes.append(polygon.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def micron(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def metal5_strips(die, tracks, layer):
    """Strips of Metal5 between the reserved tracks, each kept a minimum space from the track's wire."""
    clearance = layer.width / 2 + layer.min_spacing(layer.width, 0.0)
    edges = [die[1]]
    for y in tracks:
        edges += [y - clearance, y + clearance]
    edges.append(die[3])
    region = db.Region()
    for low, high in zip(edges[0::2], edges[1::2]):
        low = max(low, die[1])
        high = min(high, die[3])
        if high - low >= layer.width:
            region.insert(db.Box(to_units(die[0]), to_units(low), to_units(die[2]), to_units(high)))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="OpenROAD's abstract, read for its pins")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block's DEF")
    parser.add_argument("--setup", default=os.path.join(ROOT, "flow/gfast_fec/setup.tcl"))
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        for path in (args.pins, args.tech, args.def_file, args.setup):
            if not os.path.isfile(path):
                raise lef_reader.LefError(f"cannot read {path}")
        with open(args.pins) as file:
            text = file.read()
        macros = lef_reader.read_macros(text)
        if len(macros) != 1:
            raise lef_reader.LefError(f"{args.pins} holds {len(macros)} macros")
        macro = next(iter(macros.values()))
        with open(args.tech) as file:
            layers = lef_reader.read_routing_layers(file.read())
        die, origin = lef_reader.def_outline(args.def_file)
        if macro.size is None or abs(macro.size[0] - (die[2] - die[0])) > 1e-3 \
                or abs(macro.size[1] - (die[3] - die[1])) > 1e-3 or macro.origin != (0.0, 0.0) or die[:2] != (0.0, 0.0):
            raise lef_reader.LefError(f"the abstract's size {macro.size} differs from the die {die}")
        pitch = float(lef_reader.tcl_setting(args.setup, "metal5_reserved_pitch"))
        tracks = lef_reader.reserved_tracks(die, origin[1], pitch)

        drawn = {shape.layer for shape in macro.obstructions}
        drawn |= {shape.layer for shapes in macro.pins.values() for shape in shapes}
        foreign = drawn - set(COVERED + [RESERVED, STRAPS])
        if foreign:
            raise lef_reader.LefError(f"the block draws on {', '.join(sorted(foreign))}")

        pins = {}
        for shapes in macro.pins.values():
            for shape in shapes:
                pins.setdefault(shape.layer, db.Region()).insert(box_of(shape.box))
        outline = db.Region(box_of(die))

        obstructions = {}
        for name in COVERED:
            obstructions[name] = rectangles(outline - pins.get(name, db.Region()))
        obstructions[RESERVED] = rectangles(metal5_strips(die, tracks, layers[RESERVED])
                                            - pins.get(RESERVED, db.Region()))
        straps = pins.get(STRAPS, db.Region()).sized(to_units(layers[STRAPS].min_spacing(layers[STRAPS].width, 0.0)))
        obstructions[STRAPS] = rectangles(outline - straps)

        # Pins and header as OpenROAD wrote them, the obstructions in place of its own
        start = text.index("  OBS")
        end = text.index(f"END {macro.name}", start)
        lines = [text[:start].rstrip("\n"), "  OBS"]
        for name in COVERED + [RESERVED, STRAPS]:
            # The chip's router takes these strips as minimum-width metal, so
            # a minimum-width wire on a reserved track keeps the minimum space
            # to them. The block's wide straps inside keep the wide-wire space.
            if name == RESERVED:
                lines.append(f"    LAYER {name} DESIGNRULEWIDTH {micron(to_units(layers[name].width))} ;")
            else:
                lines.append(f"    LAYER {name} ;")
            lines += [f"      RECT {micron(box.left)} {micron(box.bottom)} {micron(box.right)} {micron(box.top)} ;"
                      for box in obstructions[name]]
        lines += ["  END", text[end:].rstrip("\n")]
        folder = os.path.dirname(args.out)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.out, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"handoff_abstract: {args.out}: {len(macro.pins)} pins, {len(tracks)} reserved tracks open, "
              + ", ".join(f"{name} {len(obstructions[name])}" for name in COVERED + [RESERVED, STRAPS])
              + " obstruction rectangles")
    except (lef_reader.LefError, OSError, ValueError) as error:
        print(f"handoff_abstract: {error}", file=sys.stderr)
        sys.exit(2)


main()

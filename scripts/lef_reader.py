"""Rectangles and layer rules from LEF text, for the abstract's writer and its check."""

import re


class LefError(Exception):
    pass


def statements(text):
    """LEF statements as lists of words, one a line, as the abstract writers put them."""
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[-1] == ";":
            words = words[:-1]
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        elif words[0] not in ("MACRO", "PIN", "END", "OBS", "PORT", "SITE", "LAYER", "UNITS", "PROPERTYDEFINITIONS"):
            raise LefError(f"line {number} does not end its statement: {line.strip()}")
        if ";" in " ".join(words):
            raise LefError(f"line {number} holds more than one statement: {line.strip()}")
        yield words


class Shape:
    def __init__(self, layer, box, rule_width=None, spacing=None):
        self.layer = layer
        self.box = box
        self.rule_width = rule_width
        self.spacing = spacing


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obstructions = []


def _end_of(words, name):
    return len(words) == 2 and words[0] == "END" and words[1] == name


def read_macros(text):
    """{name: Macro} of every MACRO in the text, with pin and obstruction rectangles in microns."""
    macros = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    rule_width = None
    spacing = None
    depth = []
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if macro is None:
            if head == "MACRO":
                macro = Macro(words[1])
            continue
        if _end_of(words, macro.name):
            macros[macro.name] = macro
            macro = None
            continue
        if head == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif head == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif head == "PIN":
            pin = words[1]
            macro.pins[pin] = []
        elif head == "OBS":
            in_obs = True
            layer = None
        elif head == "PORT":
            depth.append("PORT")
            layer = None
        elif head == "END" and pin is not None and _end_of(words, pin):
            pin = None
        elif head == "END" and len(words) == 1:
            if depth:
                depth.pop()
            elif in_obs:
                in_obs = False
            layer = None
        elif head == "DIRECTION" and pin is not None:
            macro.directions[pin] = words[1]
        elif head == "USE" and pin is not None:
            macro.uses[pin] = words[1]
        elif head == "LAYER":
            layer = words[1]
            rule_width = None
            spacing = None
            if "DESIGNRULEWIDTH" in words:
                rule_width = float(words[words.index("DESIGNRULEWIDTH") + 1])
            if "SPACING" in words:
                spacing = float(words[words.index("SPACING") + 1])
        elif head == "RECT":
            if layer is None:
                raise LefError(f"RECT without LAYER in {macro.name}")
            values = [float(value) for value in words[1:] if value not in ("MASK",)]
            if len(values) != 4:
                raise LefError(f"cannot read {' '.join(words)} in {macro.name}")
            x0, y0, x1, y1 = values
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obs and pin is None:
                macro.obstructions.append(Shape(layer, box, rule_width, spacing))
            elif pin is not None:
                macro.pins[pin].append(Shape(layer, box))
            else:
                raise LefError(f"RECT outside a pin or OBS in {macro.name}")
        elif head in ("POLYGON", "PATH", "VIA"):
            raise LefError(f"{head} shapes are not read ({macro.name})")
    if macro is not None:
        raise LefError(f"MACRO {macro.name} has no END")
    return macros


class RoutingLayer:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.spacing = None
        self.run_lengths = []
        self.table = []

    def min_spacing(self, width, run_length):
        """Spacing to a shape of the given width over a parallel run."""
        if self.table:
            row = self.table[0][1]
            for table_width, values in self.table:
                if width >= table_width - 1e-9:
                    row = values
            value = row[0]
            for length, entry in zip(self.run_lengths, row):
                if run_length >= length - 1e-9:
                    value = entry
            return value
        if self.spacing is None:
            raise LefError(f"{self.name} has no spacing rule")
        return self.spacing


def read_routing_layers(text):
    """{name: RoutingLayer} in the technology LEF's order."""
    layers = {}
    current = None
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        current = RoutingLayer(match.group(1))
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            current.width = float(width.group(1))
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if spacing:
            current.spacing = float(spacing.group(1))
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body, re.S)
        if table:
            words = table.group(1).split()
            index = words.index("WIDTH")
            current.run_lengths = [float(value) for value in words[:index]]
            rows = " ".join(words[index:]).split("WIDTH")[1:]
            for row in rows:
                values = [float(value) for value in row.split()]
                current.table.append((values[0], values[1:]))
        layers[current.name] = current
    if not layers:
        raise LefError("no routing layer found in the technology LEF")
    return layers


def def_outline(path):
    """Die box and core origin (the lowest left row corner) from a DEF, in microns."""
    die = None
    units = None
    row_x = None
    row_y = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                row_x = x if row_x is None else min(row_x, x)
                row_y = y if row_y is None else min(row_y, y)
            elif words[0] == "COMPONENTS":
                break
    if units is None or die is None or row_y is None:
        raise LefError(f"{path} has no UNITS, DIEAREA or ROW before COMPONENTS")
    die = tuple(value / units for value in die)
    return (min(die[0], die[2]), min(die[1], die[3]), max(die[0], die[2]), max(die[1], die[3])), \
        (row_x / units, row_y / units)


def tcl_setting(path, name):
    with open(path) as file:
        match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", file.read(), re.M)
    if not match:
        raise LefError(f"{path} does not set {name}")
    return match.group(1)


def reserved_tracks(die, origin_y, pitch):
    """Centre lines of the reserved Metal5 tracks across the die, counted from the core origin."""
    first = -int((origin_y - die[1]) // pitch)
    last = int((die[3] - origin_y) // pitch)
    return [round(origin_y + k * pitch, 4) for k in range(first, last + 1)]

#!/usr/bin/env python3
"""Hold the placed gfast_fec and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import math
import os
import re
import sys
from pathlib import Path

# Targets of the specification. The outline is fixed at the RTL freeze of
# cbc34e6, derived there from 52% starting utilization (0.5203). Mends after
# the freeze add cells on the same outline, so the current netlist is held to
# 52% to the nearest half point.
ASPECT = 1.6
CORE_WIDTH = 3139.20
CORE_HEIGHT = 1950.48
DIE_AREA = 6233922.78
STARTING_UTILIZATION = (0.515, 0.525)
MACRO_HALO = 40.0
NORTH_CHANNEL = 200.0
RESERVED_PITCH = 1.68
RESERVED_WIDTH = 0.2
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

DEINTERLEAVE = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CODEWORD = "RM_IHPSG13_1P_256x32_c2_bm_bist"
REORDER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

SCAN_CHAINS = {"clk": 7, "pclk": 1}
# The synchroniser wrappers (sync_2ff, reset_sync) call their first flop stage1.
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?_reg$")

PIN_SIDES = [
    ("west", [r"fin_.*"]),
    ("east", [r"m_axis_.*", r"ack_.*"]),
    ("north", [r"p(addr|sel|enable|write|wdata|strb|prot|rdata|ready|slverr).*", r"clk", r"pclk",
               r"rst_n", r"presetn", r"scan_.*", r"test_mode"]),
]


def read_lef(paths):
    """Size, class, pins and pin extent of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            signal_y = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
                if pins[pin.group(1)] == "SIGNAL":
                    for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2)):
                        signal_y += [float(rect.group(2)), float(rect.group(4))]
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "signal_y": (min(signal_y), max(signal_y)) if signal_y else None,
            }
    return masters


def read_def(path):
    """Die, rows, components, pins, blockages and special-net layers of a DEF."""
    design = {"components": [], "pins": [], "rows": [], "blockages": [], "special_layers": set(),
              "tracks": set()}
    section = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] == "TRACKS":
            design["tracks"].add(words[-2])
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            design["components"].append({
                "name": words[1], "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else 0, "y": int(placed.group(3)) if placed else 0,
                "orient": placed.group(4) if placed else "N",
            })
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layer": None, "x": None, "y": None, "special": "+ SPECIAL" in line}
                design["pins"].append(pin)
            layer = re.search(r"\+ LAYER (\S+)", line)
            if layer:
                pin["layer"] = layer.group(1)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                pin["x"], pin["y"] = int(placed.group(2)), int(placed.group(3))
            if "USE POWER" in line or "USE GROUND" in line:
                pin["special"] = True
        elif section == "BLOCKAGES":
            layer = re.search(r"LAYER (\S+)", line)
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer and rect:
                design["blockages"].append((layer.group(1), *[int(value) for value in rect.groups()]))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\S+) \d+", line):
                design["special_layers"].add(layer)
    return design


def read_settings(path):
    """Numeric settings ('set name value') of the block's setup file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set (\w+) (-?[\d.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not line.startswith("=="):
            try:
                figures[words[0]] = [float(value) for value in words[1:]]
            except ValueError:
                pass
    return figures


def unescape(name):
    return name.replace("\\", "")


def read_chains(path):
    """Clock and flops of each chain in the stitch stage's report, and the lines that could not be read."""
    chains = {}
    errors = []
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return chains, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"== chain (\d+) clock (\S+) length (\d+)", line.strip())
        if header:
            current = int(header.group(1))
            if current in chains:
                errors.append(f"line {number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif current is None or not line.strip() or line.startswith("=") or " " in line.strip():
            errors.append(f"line {number}: not understood: {line[:60]}")
        else:
            chains[current]["flops"].append(unescape(line.strip()))
    if not chains and not errors:
        errors.append(f"{path} lists no chain")
    return chains, errors


def transformed_box(component, master, dbu):
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def signal_pins_face_up(component, master):
    """True when the macro's signal pins lie on its top edge as placed."""
    low, high = master["signal_y"]
    on_bottom = high < master["height"] / 2
    flipped = component["orient"] in ("FS", "S")
    return on_bottom == flipped


def gap(box, other):
    """Distance between two boxes, zero when they touch or overlap."""
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return math.hypot(dx, dy)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        print(f"{'ok  ' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def main():
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2/lef"
    sram = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/gfast_fec/setup.tcl", help="the block's flow settings")
    parser.add_argument("--floorplan-report", help="the floorplan stage's figures (default: beside the DEF)")
    parser.add_argument("--chains", help="the stitch stage's chain report (default: beside the DEF)")
    parser.add_argument("--stages", default="flow/stages", help="folder of the flow's stage scripts")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the three RAMs)")
    args = parser.parse_args()

    lefs = args.lef or [f"{kit}/sg13g2_stdcell.lef"] + [f"{sram}/{name}.lef" for name in (DEINTERLEAVE, CODEWORD, REORDER)]
    masters = read_lef(lefs)
    design = read_def(args.def_path)
    settings = read_settings(args.settings)
    report = args.floorplan_report or str(Path(args.def_path).parent / "reports" / "floorplan.rpt")
    figures = read_figures(report)
    dbu = design["dbu"]
    checker = Checker()

    def um(value):
        return value / dbu

    # flow settings against the targets
    checker.check(settings.get("fixed_core_width") == CORE_WIDTH, "setting fixed_core_width",
                  f"{settings.get('fixed_core_width')}")
    checker.check(settings.get("fixed_core_height") == CORE_HEIGHT, "setting fixed_core_height",
                  f"{settings.get('fixed_core_height')}")
    checker.check(settings.get("macro_halo", 0) >= MACRO_HALO, "setting macro_halo", f"{settings.get('macro_halo')}")
    checker.check(settings.get("north_channel", 0) >= NORTH_CHANNEL, "setting north_channel",
                  f"{settings.get('north_channel')}")
    checker.check(settings.get("metal5_reserved_pitch") == RESERVED_PITCH, "setting metal5_reserved_pitch",
                  f"{settings.get('metal5_reserved_pitch')}")
    layer_settings = []
    for script in sorted(Path(args.stages).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers.*?-signal (\S+)-(\S+)", script.read_text()):
            layer_settings.append((script.name, match.group(1), match.group(2)))
    checker.check(bool(layer_settings) and all(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                                               for _, low, high in layer_settings),
                  "signal routing layers in the stage scripts",
                  ", ".join(f"{name} {low}-{high}" for name, low, high in layer_settings) or "none set")

    # outline
    x0, y0, x1, y1 = design["die"]
    die_width, die_height = um(x1 - x0), um(y1 - y0)
    aspect = die_width / die_height
    checker.check(abs(aspect / ASPECT - 1) < 0.01, "die aspect", f"{die_width:.2f} x {die_height:.2f} um = {aspect:.4f}")
    checker.check(abs(die_width * die_height - DIE_AREA) < 0.5, "die area fixed at RTL freeze",
                  f"{die_width * die_height:.1f} um2")
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(3.78 * dbu))
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    start_area = sum(figures.get("cell_area_um2", [0]) + figures.get("macro_area_um2", [0]))
    starting = start_area / core_area
    checker.check(start_area > 0 and STARTING_UTILIZATION[0] <= starting <= STARTING_UTILIZATION[1],
                  "starting utilization from the floorplan report",
                  f"(synthesized cells + macros) / core = {start_area:.0f} / {core_area:.0f} um2 = {starting:.4f}")

    components = design["components"]
    unknown = sorted({c["master"] for c in components if c["master"] not in masters})
    checker.check(not unknown, "every master known from the LEF", ", ".join(unknown[:5]))
    cells = [c for c in components if c["master"] in masters and masters[c["master"]]["class"] == "CORE"]
    macros = [c for c in components if c["master"] in masters and masters[c["master"]]["class"] == "BLOCK"]
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells + macros)
    print(f"info  placed utilization: {placed_area / core_area:.4f} ({len(cells)} cells, {len(macros)} macros)")
    checker.check(all(c["status"] != "UNPLACED" for c in components), "every instance placed")

    # macros: rows, orientation, pins toward the middle, spacing
    boxes = {c["name"]: transformed_box(c, masters[c["master"]], dbu) for c in macros}
    middle = (core[1] + core[3]) / 2
    by_master = {name: [c for c in macros if c["master"] == name] for name in (DEINTERLEAVE, CODEWORD, REORDER)}
    checker.check([len(by_master[name]) for name in (DEINTERLEAVE, CODEWORD, REORDER)] == [4, 2, 2],
                  "macro count", f"{len(by_master[DEINTERLEAVE])} deinterleave, {len(by_master[CODEWORD])} codeword, "
                  f"{len(by_master[REORDER])} reorder")
    grid = RESERVED_PITCH * dbu
    for name in (DEINTERLEAVE, REORDER):
        for component in by_master[name]:
            box = boxes[component["name"]]
            north = (box[1] + box[3]) / 2 > middle
            edge_ok = (core[3] - box[3] < grid) if north else (box[1] - core[1] < grid)
            orient_ok = component["orient"] == ("N" if north else "FS")
            faces = signal_pins_face_up(component, masters[name]) != north
            checker.check(edge_ok and orient_ok and faces, f"macro {component['name']}",
                          f"{'north' if north else 'south'} row, {component['orient']}, "
                          f"pins {'toward' if faces else 'away from'} the middle")
    for row, north in (("north", True), ("south", False)):
        members = sorted((c for c in by_master[DEINTERLEAVE] + by_master[REORDER]
                          if ((boxes[c["name"]][1] + boxes[c["name"]][3]) / 2 > middle) == north),
                         key=lambda c: boxes[c["name"]][0])
        order = [c["master"] for c in members]
        checker.check(order == [DEINTERLEAVE, DEINTERLEAVE, REORDER], f"{row} row west to east",
                      " ".join("deinterleave" if m == DEINTERLEAVE else "reorder" for m in order))
        if north and len(members) == 3:
            channel = um(boxes[members[2]["name"]][0] - boxes[members[1]["name"]][2])
            checker.check(channel >= NORTH_CHANNEL, "north channel", f"{channel:.1f} um")
    row_boxes = [boxes[c["name"]] for c in by_master[DEINTERLEAVE] + by_master[REORDER]]
    band = (max(b[3] for b in row_boxes if (b[1] + b[3]) / 2 < middle),
            min(b[1] for b in row_boxes if (b[1] + b[3]) / 2 > middle))
    for component in by_master[CODEWORD]:
        box = boxes[component["name"]]
        inside = box[1] >= band[0] and box[3] <= band[1]
        checker.check(inside, f"macro {component['name']}", f"in the logic band, {component['orient']}")
    names = sorted(boxes)
    closest = min((gap(boxes[a], boxes[b]), a, b) for i, a in enumerate(names) for b in names[i + 1:])
    checker.check(um(closest[0]) >= MACRO_HALO, "macro spacing", f"{um(closest[0]):.1f} um ({closest[1]}, {closest[2]})")

    # keep-outs: no cell inside a macro's halo
    halo = MACRO_HALO * dbu
    intruders = []
    for cell in cells:
        master = masters[cell["master"]]
        box = transformed_box(cell, master, dbu)
        for name, macro in boxes.items():
            if (box[2] > macro[0] - halo + 1 and box[0] < macro[2] + halo - 1
                    and box[3] > macro[1] - halo + 1 and box[1] < macro[3] + halo - 1):
                intruders.append(f"{cell['name']} near {name}")
                break
    checker.check(not intruders, "cells outside the macro halos", f"{len(intruders)} inside " + ", ".join(intruders[:3])
                  if intruders else f"{len(cells)} cells")

    # pins
    for side, patterns in PIN_SIDES:
        members = [p for p in design["pins"] if not p["special"]
                   and any(re.fullmatch(pattern, p["name"]) for pattern in patterns)]
        coordinate = {"west": lambda p: p["x"] - x0, "east": lambda p: x1 - p["x"], "north": lambda p: y1 - p["y"]}[side]
        wrong = [p["name"] for p in members if p["x"] is None or coordinate(p) > dbu]
        checker.check(members and not wrong, f"{side} pins", f"{len(members)} pins" + (f", off the edge: {wrong[:4]}" if wrong else ""))
    signal_pins = [p for p in design["pins"] if not p["special"]]
    sided = {p["name"] for side, patterns in PIN_SIDES for p in signal_pins
             if any(re.fullmatch(pattern, p["name"]) for pattern in patterns)}
    stray = [p["name"] for p in signal_pins if p["name"] not in sided]
    checker.check(not stray, "every signal pin on its planned side", ", ".join(stray[:5]))
    bad_layers = sorted({p["layer"] for p in signal_pins if p["layer"] not in SIGNAL_LAYERS})
    checker.check(not bad_layers, "signal pins on Metal1 to Metal5", ", ".join(map(str, bad_layers)))
    supply_layers = sorted({p["layer"] for p in design["pins"] if p["special"]})
    checker.check(supply_layers == [SUPPLY_PIN_LAYER], "supply pins on TopMetal1", ", ".join(map(str, supply_layers)))

    # routing layers and the Metal5 reservation
    used = design["special_layers"] | {p["layer"] for p in design["pins"]} | design["tracks"]
    checker.check(FORBIDDEN_LAYER not in used, "nothing on TopMetal2", "tracks, pins or grid shapes found"
                  if FORBIDDEN_LAYER in used else "")
    reserved = sorted({(b[2] + b[4]) // 2 for b in design["blockages"]
                       if b[0] == "Metal5" and b[4] - b[2] == round(RESERVED_WIDTH * dbu)
                       and b[1] <= x0 and b[3] >= x1})
    expected = [core[1] + k * round(RESERVED_PITCH * dbu)
                for k in range(-((core[1] - y0) // round(RESERVED_PITCH * dbu)),
                               (y1 - core[1]) // round(RESERVED_PITCH * dbu) + 1)]
    checker.check(reserved == expected, "every fourth Metal5 track blocked across the die",
                  f"{len(reserved)} of {len(expected)} tracks")

    # scan cells and padding
    sequential = [c for c in cells if "CLK" in masters[c["master"]]["pins"]
                  and re.match(r"sg13g2_(s?df|dl)", c["master"])]
    plain = [c["name"] for c in sequential if "SCD" not in masters[c["master"]]["pins"]]
    checker.check(sequential and not plain, "every flop a scan flop",
                  f"{len(sequential) - len(plain)} scan flops" + (f", {len(plain)} plain: {plain[:3]}" if plain else ""))
    site = round(0.48 * dbu)
    padded = {name for name, master in masters.items() if master["class"] == "CORE"
              and ("SCD" in master["pins"] or "mux4" in name
                   or sum(1 for use in master["pins"].values() if use in ("SIGNAL", "CLOCK")) >= 5)}
    by_row = {}
    for cell in cells:
        box = transformed_box(cell, masters[cell["master"]], dbu)
        by_row.setdefault(cell["y"], []).append((box[0], box[2], cell))
    crowded = []
    for members in by_row.values():
        members.sort(key=lambda item: item[0])
        for (left, right, cell), (next_left, next_right, neighbour) in zip(members, members[1:]):
            if next_left - right < site and (cell["master"] in padded or neighbour["master"] in padded):
                crowded.append(f"{cell['name']} | {neighbour['name']}")
    checker.check(not crowded, "one site beside every padded cell",
                  f"{sum(1 for c in cells if c['master'] in padded)} padded cells"
                  + (f", {len(crowded)} abutted: {crowded[:3]}" if crowded else ""))

    # scan chains
    chain_report = args.chains or str(Path(args.def_path).parent / "reports" / "scan_chains.rpt")
    chains, errors = read_chains(chain_report)
    checker.check(not errors, "scan chain report read", f"{len(errors)} problems: " + "; ".join(errors[:3])
                  if errors else chain_report)
    clocks = collections.Counter(chain["clock"] for chain in chains.values())
    checker.check(sorted(chains) == list(range(sum(SCAN_CHAINS.values()))) and dict(clocks) == SCAN_CHAINS,
                  "eight chains, seven on clk and one on pclk",
                  ", ".join(f"{clocks[clock]} on {clock}" for clock in sorted(clocks)) or "none")
    miscounted = [f"chain {number} says {chain['length']}, lists {len(chain['flops'])}"
                  for number, chain in sorted(chains.items()) if chain["length"] != len(chain["flops"])]
    checker.check(chains and not miscounted, "chain lengths as listed", ", ".join(miscounted[:3]))
    balance = settings.get("scan_chain_balance")
    spreads = []
    for clock in sorted(clocks):
        lengths = [len(chain["flops"]) for chain in chains.values() if chain["clock"] == clock]
        spreads.append((clock, min(lengths), max(lengths)))
    checker.check(balance is not None and spreads and all(high - low <= balance for _, low, high in spreads),
                  "chain balance", ", ".join(f"{clock} {low} to {high}" for clock, low, high in spreads)
                  + (f" (at most {balance:g} apart)" if balance is not None else " (scan_chain_balance not set)"))
    scan_flops = {unescape(cell["name"]) for cell in cells if "SCD" in masters[cell["master"]]["pins"]}
    stitched = collections.Counter(flop for chain in chains.values() for flop in chain["flops"])
    missing = sorted(scan_flops - set(stitched))
    strays = sorted(set(stitched) - scan_flops)
    repeated = sorted(flop for flop, count in stitched.items() if count > 1)
    checker.check(scan_flops and not (missing or strays or repeated), "every scan flop on exactly one chain",
                  f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(strays)} not scan flops "
                  f"of the DEF, {len(repeated)} on two chains" + "".join(f"; {name}" for name in
                                                                         (missing + strays + repeated)[:3]))
    first_stage_ends = [f"chain {number} ends on {chain['flops'][-1]}" for number, chain in sorted(chains.items())
                        if chain["flops"] and FIRST_STAGE.search(chain["flops"][-1])]
    checker.check(chains and not first_stage_ends, "no chain ends on a synchroniser's first stage",
                  ", ".join(first_stage_ends))

    print(f"{'FAILED' if checker.failures else 'PASSED'}: {checker.failures} check(s) failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

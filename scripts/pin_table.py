"""Pin table of the integration notes, from the abstract LEF and the functional SDC."""

# Prints a reStructuredText list-table: one row per port or bus with its edge,
# layer, span along the edge, clock and budget.
#   python3 scripts/pin_table.py --lef build/handoff/gfast_fec.lef --sdc constraints/func.sdc

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_reader  # noqa: E402
from handoff_sdc import commands  # noqa: E402

SIDES = ("west", "east", "north", "south")


def side_of(box, size):
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    return min(SIDES, key=lambda side: distances[side])


def port_patterns(text, variables):
    """Port patterns of a get_ports call or of a variable that holds one."""
    match = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text)
    if match:
        return match.group(1).strip("{}").split()
    match = re.search(r"\$(\w+)\s*$", text.strip())
    if match and match.group(1) in variables:
        return variables[match.group(1)]
    return None


def glob_to_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def budgets(sdc_path):
    """[(regex, direction, clock, ns)] of every -max I/O delay in the SDC."""
    with open(sdc_path) as file:
        text = file.read()
    clocks = {}
    variables = {}
    found = []
    for lines in commands(text):
        command = " ".join(line.strip() for line in lines)
        if not command or command.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", command)
        if match:
            clocks[match.group(1)] = match.group(2)
            continue
        match = re.match(r"set\s+(\w+)\s+(\[get_ports.*\])$", command)
        if match:
            variables[match.group(1)] = port_patterns(match.group(2), {})
            continue
        match = re.match(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-max\s+(\S+)\s+(.*)$", command)
        if match:
            patterns = port_patterns(match.group(4), variables)
            if patterns is None:
                raise SystemExit(f"pin_table: cannot read the ports of: {command}")
            direction = "in" if match.group(1) == "set_input_delay" else "out"
            for pattern in patterns:
                found.append((glob_to_regex(pattern), direction, clocks[match.group(2)], float(match.group(3))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    with open(args.lef) as file:
        macro = next(iter(lef_reader.read_macros(file.read()).values()))
    delays = budgets(args.sdc)

    groups = {}
    for name, shapes in macro.pins.items():
        if macro.uses.get(name) in ("POWER", "GROUND"):
            continue
        box = shapes[0].box
        side = side_of(box, macro.size)
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        base, index = (re.match(r"^(\w+)\[(\d+)\]$", name).groups() if "[" in name else (name, None))
        budget = [(clock, ns) for regex, direction, clock, ns in delays if regex.match(name)]
        key = base
        entry = groups.setdefault(key, {"bits": [], "sides": set(), "layers": set(), "along": [],
                                        "direction": {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(macro.directions.get(name), ""), "budgets": set()})
        entry["bits"].append(int(index) if index is not None else None)
        entry["sides"].add(side)
        entry["layers"].add(shapes[0].layer)
        entry["along"].append(along)
        entry["budgets"].update(budget)

    rows = []
    for base, entry in groups.items():
        bits = [bit for bit in entry["bits"] if bit is not None]
        label = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        span = f"{min(entry['along']):.2f} to {max(entry['along']):.2f}" if len(entry["along"]) > 1 \
            else f"{entry['along'][0]:.2f}"
        if entry["budgets"]:
            clocks = sorted({clock for clock, _ in entry["budgets"]})
            values = sorted({ns for _, ns in entry["budgets"]})
            clock = ", ".join(f"``{name}``" for name in clocks)
            budget = " / ".join(f"{value:g} ns" for value in values)
        else:
            clock = "clock" if base in ("clk", "pclk") else "none"
            budget = ""
        rows.append((sorted(entry["sides"])[0], min(entry["along"]), label, entry["direction"],
                     "/".join(sorted(entry["sides"])), "/".join(sorted(entry["layers"])), span, clock, budget))
    order = {side: number for number, side in enumerate(("north", "west", "east", "south"))}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 24 8 8 10 20 12 18")
    print()
    for cells in [("Port", "Dir", "Edge", "Layer", "Centre along the edge (um)", "Clock", "Budget")] + \
            [row[2:] for row in rows]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


main()

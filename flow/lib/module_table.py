#!/usr/bin/env python3
"""Cells, flops and area per module from Yosys's 'stat -json' of a hierarchical netlist."""

import argparse
import json
import re
from collections import defaultdict


def cell_areas(liberty_path):
    areas = {}
    cell = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_modules(path):
    with open(path) as stat:
        return {name.lstrip("\\"): figures for name, figures in json.load(stat)["modules"].items()}


def local_figures(cell_types, modules, areas):
    """Cells, flops, buffers and area of one module's own cells, buffers apart."""
    cells = flops = buffers = 0
    area = 0.0
    for kind, number in cell_types.items():
        kind = kind.lstrip("\\")
        if kind in modules or kind.startswith("RM_"):
            continue
        if kind.startswith("sg13g2_buf_"):
            buffers += number
            continue
        cells += number
        area += areas.get(kind, 0.0) * number
        if re.match(r"sg13g2_s?df|sg13g2_dl", kind):
            flops += number
    return cells, flops, buffers, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat -json of the hierarchical netlist")
    parser.add_argument("top")
    parser.add_argument("liberty", help="the standard cells' Liberty, for areas")
    parser.add_argument("--flat", help="stat -json of the flat netlist that the flow uses")
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    modules = read_modules(args.stat)

    # The front end gives every instance a module of its own (name$path), so
    # instances are counted down from the top and gathered by module name.
    totals = defaultdict(lambda: [0, 0, 0, 0, 0.0])
    parents = defaultdict(set)

    def visit(name, count):
        base = name.split("$")[0]
        figures = local_figures(modules[name]["num_cells_by_type"], modules, areas)
        entry = totals[base]
        entry[0] += count
        for index, value in enumerate(figures):
            entry[index + 1] += count * value
        for child, number in modules[name]["num_cells_by_type"].items():
            child = child.lstrip("\\")
            if child in modules:
                parents[child.split("$")[0]].add(base)
                visit(child, count * number)

    visit(args.top, 1)

    all_cells = sum(entry[1] for entry in totals.values())
    print("Cells per module, from a hierarchical mapping of the RTL with the flow's ABC script at the slow corner.")
    print("Cells leave out ABC's buffers, which the floorplan removes, and count the flops. Figures are totals over")
    print("all instances of a module and leave out its submodules.")
    print()
    print("%-18s %5s %8s %8s %7s %11s %9s %6s" % ("module", "inst", "cells", "per_inst", "flops", "area_um2",
                                                 "buffers", "share"))
    for base, (count, cells, flops, buffers, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print("%-18s %5d %8d %8d %7d %11.0f %9d %5.1f%%" % (base, count, cells, round(cells / count), flops, area,
                                                          buffers, 100.0 * cells / max(all_cells, 1)))
    print("%-18s %5s %8d %8s %7d %11.0f %9d" % ("total", "", all_cells, "",
                                                 sum(entry[2] for entry in totals.values()),
                                                 sum(entry[4] for entry in totals.values()),
                                                 sum(entry[3] for entry in totals.values())))

    if args.flat:
        flat = read_modules(args.flat)[args.top]["num_cells_by_type"]
        cells, flops, buffers, area = local_figures(flat, {}, areas)
        print()
        print("The flat netlist of the flow has %d cells, %d flops and %.0f um2 without its %d buffers," % (
            cells, flops, area, buffers))
        print("so optimization across module boundaries removes %.1f%% of the hierarchical count." % (
            100.0 * (all_cells - cells) / max(all_cells, 1)))

    print()
    print("Submodules:")
    for name in sorted(parents):
        print("  %s in %s" % (name, ", ".join(sorted(parents[name]))))


if __name__ == "__main__":
    main()

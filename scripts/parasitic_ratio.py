#!/usr/bin/env python3
"""Wire parasitics of an estimate against an extraction, net by net."""

import argparse
import sys


UNITS = {"F": 1e-15, "P": 1e-12, "N": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, scale):
    names = {}
    nets = {}
    section = None
    net = None
    # Capacitance in pF and resistance in ohm, whatever the file's units
    cap_unit = res_unit = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2][0]] / 1e-12
                continue
            if head == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2]]
                continue
            if head == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and head.startswith("*") and head[1:].isdigit():
                names[head] = words[1]
                continue
            if head == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1])
                if cap_unit is None or res_unit is None:
                    sys.exit(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                net = nets.setdefault(name, [float(words[2]) * cap_unit * scale, 0.0])
                continue
            if head in ("*CAP", "*CONN"):
                section = head
                continue
            if head == "*RES":
                section = "res"
                continue
            if head == "*END":
                section = None
                continue
            if section == "res" and len(words) == 4:
                net[1] += float(words[3]) * res_unit
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--extracted-scale", type=float, default=1.0,
                        help="factor on the extracted capacitance, to undo a corner's scaling")
    parser.add_argument("--bins", default="0,2,5,10,20,50,100,200,1000", help="estimated wire capacitance, fF")
    args = parser.parse_args()

    extracted = read_spef(args.extracted, args.extracted_scale)
    estimated = read_spef(args.estimated, 1.0)
    common = [name for name in estimated if name in extracted]
    if len(common) < len(estimated) // 2:
        sys.exit(f"only {len(common)} of {len(estimated)} estimated nets found in the extraction")

    edges = [float(value) for value in args.bins.split(",")]
    rows = [[0, 0.0, 0.0, 0.0, 0.0] for _ in edges]
    for name in common:
        cap_estimated, res_estimated = estimated[name]
        cap_extracted, res_extracted = extracted[name]
        femto = cap_estimated * 1000.0
        index = max(i for i, edge in enumerate(edges) if femto >= edge or i == 0)
        row = rows[index]
        row[0] += 1
        row[1] += cap_estimated
        row[2] += cap_extracted
        row[3] += res_estimated
        row[4] += res_extracted

    print(f"nets compared {len(common)} of {len(estimated)} estimated, {len(extracted)} extracted")
    print(f"{'estimated fF':>14} {'nets':>7} {'C extracted/estimated':>22} {'R extracted/estimated':>22}")
    for edge, following, row in zip(edges, edges[1:] + [None], rows):
        if not row[0]:
            continue
        label = f"{edge:g}-{following:g}" if following is not None else f"{edge:g}-"
        cap_ratio = row[2] / row[1] if row[1] else float("nan")
        res_ratio = row[4] / row[3] if row[3] else float("nan")
        print(f"{label:>14} {row[0]:>7} {cap_ratio:>22.3f} {res_ratio:>22.3f}")
    total = [sum(row[i] for row in rows) for i in range(5)]
    print(f"{'all':>14} {total[0]:>7} {total[2] / total[1]:>22.3f} {total[4] / total[3]:>22.3f}")


if __name__ == "__main__":
    main()

"""Liberty check table of the integration notes, from one corner's liberty_check report."""

#   python3 scripts/liberty_table.py --report build/handoff/lib/liberty_check_slow_1p08V_125C.rpt

import argparse

GROUPS = {
    "fin_in": "``fin_*`` in",
    "tready_in": "``m_axis_tready`` in",
    "east_out": "``m_axis_*``, ``ack_*`` out",
    "apb_in": "APB in",
    "apb_out": "APB out",
}
CHECKS = {"max": "setup", "min": "hold"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    with open(args.report) as file:
        for line in file:
            fields = line.split()
            if len(fields) < 7 or fields[0] not in GROUPS or fields[1] not in CHECKS:
                continue
            group, side, _, budget, own, model, difference = fields[:7]
            budget = f"{float(budget):.1f} ns" if side == "max" else ""
            rows.append((GROUPS[group], budget, CHECKS[side], own, model, difference))
    if len(rows) != 2 * len(GROUPS):
        raise SystemExit(f"liberty_table: {len(rows)} rows in {args.report}, expected {2 * len(GROUPS)}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 30 12 14 14 14 16")
    print()
    header = ("Ports", "Budget", "Check", "Block", "Model", "Model less block")
    for cells in [header] + rows:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}" if cell else "     -")


main()

# RTL copy that breaks one premise of the equivalence assertions (1 owed count at open, 2 open record at
# a decision, 3 staging read of a skipped entry, 4 staging read of a skipped entry by a queued first
# unit):  python3 tests/cases/assertion_premise_broken.py RTL_DIR N

import sys

folder, premise = sys.argv[1], int(sys.argv[2])

# file, line as written, line with the premise broken
rewrites = {
    # a record opens owing one report from before its DTU
    1: ("dtu_line.sv",
        "      owed_next[r] = record_owed[r];",
        "      owed_next[r] = record_owed[r] + 6'(open_record && dtu_tag == TAG_BITS'(r));"),
    # a record closes as it enters the decision pipeline, two cycles early
    2: ("dtu_line.sv",
        "        if (judge[r])\n          record_open[r] <= 1'b0;",
        "        if (freeze_judge[r] || (early_start && oldest_tag == TAG_BITS'(r)) || judge[r])\n"
        "          record_open[r] <= 1'b0;"),
    # column 0 stages only its start pair
    3: ("dint_line.sv",
        "                    || (pair_taken && !row_odd && !at_last_row && !column_odd && !at_last_column);",
        "                    || (pair_taken && !row_odd && !at_last_row && !column_odd && !at_last_column"
        " && column != 8'd0);"),
    # with D <= 2 the start pair is not staged
    4: ("dint_line.sv",
        "  assign stage_write = start\n",
        "  assign stage_write = (start && !short_column)\n"),
}

name, old, new = rewrites[premise]
path = f"{folder}/{name}"
with open(path) as file:
    text = file.read()
if text.count(old) != 1:
    sys.exit(f"{path}: the line to rewrite is not found exactly once")
with open(path, "w") as file:
    file.write(text.replace(old, new))
print(f"premise {premise} broken in {path}")

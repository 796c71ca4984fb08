# Release 1.0's outline for the floorplan check: the flow settings with the first freeze's core
# (3,004.80 x 1,867.32 um) and the placed DEF with its die (3,024.96 x 1,890.00 um).
#
#   python3 tests/cases/floorplan_old_outline.py build/flow/place.def OUT_DIR
#   python3 scripts/check_floorplan.py --def OUT_DIR/place.def --settings OUT_DIR/setup.tcl \
#     --floorplan-report build/flow/reports/floorplan.rpt --chains build/flow/reports/scan_chains.rpt

import re
import sys
from pathlib import Path

placed, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

settings = Path("flow/gfast_fec/setup.tcl").read_text()
settings = re.sub(r"set fixed_core_width \S+", "set fixed_core_width 3004.80", settings)
settings = re.sub(r"set fixed_core_height \S+", "set fixed_core_height 1867.32", settings)
(out / "setup.tcl").write_text(settings)

text = placed.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = f"DIEAREA ( 0 0 ) ( {round(3024.96 * units)} {round(1890.00 * units)} ) ;"
(out / "place.def").write_text(re.sub(r"DIEAREA .*?;", die, text, count=1))

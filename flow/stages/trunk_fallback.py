# Trunks that the trunk stage left in violation, routed once more on every signal layer
#
# Run route-6 left one short trunk (a clock gate 5 um from its buffer) with a
# Metal4 spacing marker against itself after four passes on Metal4 and Metal5,
# because the via stacks at its two pins lie too close together. Such a trunk
# is routed with every layer open, and the rules check reports its pieces.

import json
import os
import re
import shutil
import subprocess
import sys

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
work_dir = os.path.join(flow_dir, "trunks_work")
stage_report = os.path.join(report_dir, "trunks.rpt")
held_route = os.path.join(os.path.dirname(os.path.abspath(__file__)), "held_route.py")


def section(text, title):
    match = re.search(rf"^== {re.escape(title)}\n(.*?)(?=^== |\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"trunk_fallback: no section '{title}' in {stage_report}")
    return [line for line in match.group(1).splitlines() if line]


def step(name, read, write, *options):
    result_file = os.path.join(work_dir, f"fallback_{name}.json")
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", os.environ["FLOW_THREADS"], held_route,
               "--step", name, "--output", "trunks", "--read", read, "--write", write, "--result", result_file,
               *options]
    if subprocess.run(command).returncode or not os.path.exists(result_file):
        sys.exit(f"trunk_fallback: {name} step failed")
    with open(result_file) as file:
        return json.load(file)


with open(stage_report) as file:
    text = file.read()
failures = section(text, "failures")
if len(failures) != 1 or not re.fullmatch(r"trunks: \d+ router markers left", failures[0]):
    sys.exit(f"trunk_fallback: the trunk stage failed otherwise: {'; '.join(failures)}")

# Nets of the last trunk pass's markers
reports = sorted((int(match.group(1)), name) for name in os.listdir(report_dir)
                 for match in [re.fullmatch(r"trunks_trunks_(\d+)_trunks_drc\.rpt", name)] if match)
if not reports:
    sys.exit("trunk_fallback: no report of a trunk pass")
names = set()
with open(os.path.join(report_dir, reports[-1][1])) as file:
    for line in file:
        words = line.split()
        if words and words[0] == "srcs:":
            names.update(word[4:] for word in words[1:] if word.startswith("net:"))
if not names:
    sys.exit("trunk_fallback: the last trunk pass names no net")

nets_file = os.path.join(work_dir, "fallback_nets.txt")
with open(nets_file, "w") as file:
    file.writelines(f"{name}\n" for name in sorted(names))
work_odb = os.path.join(work_dir, "work.odb")
fallback_odb = os.path.join(work_dir, "fallback.odb")
drc_report = os.path.join(report_dir, "trunks_fallback_drc.rpt")
routed = step("route", work_odb, fallback_odb, "--nets", nets_file, "--layers", "Metal1-Metal5",
              "--iterations", "16", "--drc-report", drc_report)
lines = [f"nets {len(names)} ({' '.join(sorted(names))}) layers Metal1-Metal5 markers {len(routed['markers'])} "
         f"held_nets_changed {len(routed['changed'])} unrouted {len(routed['unrouted'])}"]
if routed["markers"] or routed["changed"] or routed["unrouted"]:
    with open(stage_report, "a") as file:
        file.write("== fallback on every layer\n")
        file.writelines(f"{line}\n" for line in lines + ["markers, changed held nets or nets without wire left"])
    sys.exit("trunk_fallback: the pass on every layer did not end clean")
with open(stage_report, "a") as file:
    file.write("== fallback on every layer\n")
    file.writelines(f"{line}\n" for line in lines)

# Antennas, fill, legality and extraction as the stage would have done them,
# by the stage itself with no net to route first (report trunks_route.rpt)
empty = os.path.join(flow_dir, "trunks_fallback_nets.txt")
open(empty, "w").close()
command = ["openroad", "-python", "-no_splash", "-exit", "-threads", os.environ["FLOW_THREADS"], held_route,
           "--input", os.path.relpath(fallback_odb, flow_dir)[:-len(".odb")], "--output", "trunks",
           "--start-nets", empty]
sys.exit(subprocess.run(command).returncode)

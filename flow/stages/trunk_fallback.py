# Trunks that the trunk stage left in violation, routed once more
#
# Run route-6 left one short trunk (a clock gate 5 um from its buffer) with
# Metal4 spacing markers after four passes on Metal4 and Metal5: one against
# itself and one against a signal net (net30623) beside its via stacks. The
# stage routes the signal net again with the trunk held, then the trunk with
# the signal net held, so each pass puts the signal net back where it blocks
# the trunk. Routed in the other order, with the signal net's wire taken away
# while the trunk is routed on Metal4 and Metal5, and the signal net then
# routed on every layer around the trunk, both ended without a marker on
# route-6's final database. So the fallback first takes that order; only
# where markers are left does it route the marker nets on every layer, and
# the rules check then reports the trunk's pieces off Metal4 and Metal5.
#
# A marker may name no signal net at all. In runs route-11 and route-12 two
# trunks kept theirs through four passes: clknet_3_2_1_back_clock a 0.04 um
# Metal4 notch of its own at a buffer's input pin, and clknet_1_1_2_clk_regs
# a short to lane 0's RAM VSS pin, where Metal4 columns west of that RAM were
# full of held signal wires and the trunk stepped into the RAM's pin strip to
# reach a free Metal5 track. Taking away only the named signal nets took
# away none, and the fallback left 140.9 um of both trunks off Metal4 and
# Metal5. So the other order also takes away every held signal net with a
# wire within a reach of a marker of the last trunk pass, first 20 um, then
# 40 um. On route-12's trunk database, routed again from the point where
# both trunks' wires were taken away, a reach of 3 um removed the notch and
# 8 um moved the short to the RAM's VDD pin; 20 um (233 signal nets) and
# 40 um (570) left the trunks without a marker, and the signal nets then
# routed on every layer without one.
#
# Run under Python, it drives OpenROAD; run by OpenROAD with --clear, it
# removes the wires of the given signal nets (their guides stay).

import json
import os
import re
import subprocess
import sys


# OpenROAD side: read a database, take away the wires of the signal nets
# named (never a trunk's) and of every held signal net (no clock net) with a
# wire shape within the reach, in microns, of one of the marker boxes, write
# it, and list which of the names are trunks.
def clear(read, write, nets_file, result_file, boxes_file, reach):
    from openroad import Design, Tech
    import odb
    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    tcl("source $::env(FLOW_ROOT)/flow/lib/stage.tcl")
    tcl("source $::env(FLOW_ROOT)/flow/$design/route.tcl")
    tcl("source $::env(FLOW_ROOT)/flow/$design/clock.tcl")
    tcl(f"read_db {{{read}}}")
    block = design.getBlock()
    trunks = {line for line in tcl("join [lmap net [trunk_nets] {$net getName}] \\n").split("\n") if line}
    with open(nets_file) as file:
        names = [line.strip() for line in file if line.strip()]
    cleared = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"trunk_fallback: net {name} not found")
        if name in trunks or net.isSpecial():
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        cleared.append(name)
    named = list(cleared)
    dbu = block.getDbUnitsPerMicron()
    with open(boxes_file) as file:
        boxes = json.load(file)
    margin = round(float(reach) * dbu)
    grown = [(round(x0 * dbu) - margin, round(y0 * dbu) - margin, round(x1 * dbu) + margin, round(y1 * dbu) + margin)
             for _, x0, y0, x1, y1 in boxes]
    near = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() == "CLOCK" or net.getName() in trunks:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        hit = False
        while not hit and paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while not hit and paths.getNextShape(item):
                shape = item.shape
                hit = any(shape.xMin() <= x1 and shape.xMax() >= x0 and shape.yMin() <= y1 and shape.yMax() >= y0
                          for x0, y0, x1, y1 in grown)
        if hit:
            near.append(net)
    for net in near:
        odb.dbWire_destroy(net.getWire())
        cleared.append(net.getName())
    # Every router call of the held routing writes the block pins' access
    # points again without removing the old ones, so their count doubles with
    # each call: 10,132 on run route-6's third closure round, 16,173,756 after
    # the trunk stage's passes. Global routing then compares every pair of a
    # pin's points, and the antenna repair after the fallback took over two
    # hours before it started. The copies are removed here.
    duplicates = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            seen = set()
            for point in bpin.getAccessPoints():
                location = point.getPoint()
                key = (tuple(location), point.getLayer().getName())
                if key in seen:
                    odb.dbAccessPoint_destroy(point)
                    duplicates += 1
                else:
                    seen.add(key)
    design.writeDb(write)
    with open(result_file, "w") as file:
        json.dump({"trunks": sorted(name for name in names if name in trunks), "cleared": sorted(cleared),
                   "named": sorted(named), "near": len(near),
                   "duplicate_access_points": duplicates,
                   "trunk_layers": tcl("set clock_trunk_layers")}, file)


if "--clear" in sys.argv:
    clear(*sys.argv[sys.argv.index("--clear") + 1:][:6])
    sys.exit(0)

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
work_dir = os.path.join(flow_dir, "trunks_work")
stage_report = os.path.join(report_dir, "trunks.rpt")
held_route = os.path.join(os.path.dirname(os.path.abspath(__file__)), "held_route.py")
threads = os.environ["FLOW_THREADS"]


def section(text, title):
    match = re.search(rf"^== {re.escape(title)}\n(.*?)(?=^== |\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"trunk_fallback: no section '{title}' in {stage_report}")
    return [line for line in match.group(1).splitlines() if line]


# One step of the held routing; a failed step ends the fallback, or gives
# None where a later route can still serve.
def step(name, read, write, *options, required=True):
    result_file = os.path.join(work_dir, f"fallback_{name}.json")
    if os.path.exists(result_file):
        os.remove(result_file)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", threads, held_route,
               "--step", name, "--output", "trunks", "--read", read, "--write", write, "--result", result_file,
               *options]
    if subprocess.run(command).returncode or not os.path.exists(result_file):
        if required:
            sys.exit(f"trunk_fallback: {name} step failed")
        return None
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
boxes = []
box_pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = 0
with open(os.path.join(report_dir, reports[-1][1])) as file:
    for line in file:
        words = line.split()
        if line.startswith("violation type:"):
            markers += 1
        elif words and words[0] == "srcs:":
            names.update(word[4:] for word in words[1:] if word.startswith("net:"))
        elif words and words[0] == "bbox":
            match = box_pattern.search(line)
            if not match:
                sys.exit(f"trunk_fallback: unparsed line in {reports[-1][1]}: {line.strip()}")
            boxes.append([match.group(5)] + [float(match.group(index)) for index in range(1, 5)])
if not names:
    sys.exit("trunk_fallback: the last trunk pass names no net")
if len(boxes) != markers:
    sys.exit(f"trunk_fallback: {markers} markers and {len(boxes)} boxes in {reports[-1][1]}")

def write_nets(path, nets):
    with open(path, "w") as file:
        file.writelines(f"{name}\n" for name in sorted(nets))


def clean(result):
    return not (result["markers"] or result["changed"] or result["unrouted"])


def summary(label, nets, layers, result):
    return (f"{label}: nets {len(nets)} ({' '.join(sorted(nets))}) layers {layers} markers {len(result['markers'])} "
            f"held_nets_changed {len(result['changed'])} unrouted {len(result['unrouted'])}")


nets_file = os.path.join(work_dir, "fallback_nets.txt")
write_nets(nets_file, names)
work_odb = os.path.join(work_dir, "work.odb")
lines = []

# First the other order: the signal nets' wires taken away, those named by
# the markers and those within a reach of one, the trunks on their layers,
# then the signal nets on every layer with the trunks held. Each reach starts
# again from the stage's database.
boxes_file = os.path.join(work_dir, "fallback_boxes.json")
with open(boxes_file, "w") as file:
    json.dump(boxes, file)
ordered = False
trunks = signals = None
for reach in (20, 40):
    label = f"reach {reach} um"
    cleared_odb = os.path.join(work_dir, "fallback_cleared.odb")
    trunk_odb = os.path.join(work_dir, "fallback_trunks.odb")
    ordered_odb = os.path.join(work_dir, "fallback_ordered.odb")
    result_file = os.path.join(work_dir, "fallback_clear.json")
    if os.path.exists(result_file):
        os.remove(result_file)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", threads, os.path.abspath(__file__),
               "--clear", work_odb, cleared_odb, nets_file, result_file, boxes_file, str(reach)]
    if subprocess.run(command).returncode or not os.path.exists(result_file):
        sys.exit("trunk_fallback: clearing the signal nets failed")
    with open(result_file) as file:
        cleared = json.load(file)
    trunks, signals, trunk_layers = cleared["trunks"], cleared["cleared"], cleared["trunk_layers"]
    if not trunks:
        sys.exit("trunk_fallback: the last trunk pass names no trunk")
    lines.append(f"{label}: signal nets taken away {len(signals)}, {cleared['near']} of them within the reach")
    trunks_file = os.path.join(work_dir, "fallback_trunks.txt")
    write_nets(trunks_file, trunks)
    routed = step("route", cleared_odb, trunk_odb, "--nets", trunks_file, "--layers", trunk_layers,
                  "--iterations", "16",
                  "--drc-report", os.path.join(report_dir, f"trunks_fallback_{reach}_trunks_drc.rpt"), required=False)
    lines.append(summary(f"{label}, trunks first", trunks, trunk_layers, routed) if routed else
                 f"{label}, trunks first: the router step failed")
    ordered = routed is not None and clean(routed)
    if ordered and signals:
        signals_file = os.path.join(work_dir, "fallback_signals.txt")
        write_nets(signals_file, signals)
        routed = step("route", trunk_odb, ordered_odb, "--nets", signals_file, "--layers", "Metal1-Metal5",
                      "--iterations", "16",
                      "--drc-report", os.path.join(report_dir, f"trunks_fallback_{reach}_signals_drc.rpt"),
                      required=False)
        lines.append(f"{label}, then the signal nets: nets {len(signals)} layers Metal1-Metal5 "
                     f"markers {len(routed['markers'])} held_nets_changed {len(routed['changed'])} "
                     f"unrouted {len(routed['unrouted'])}" if routed else
                     f"{label}, then the signal nets: the router step failed")
        ordered = routed is not None and clean(routed)
    elif ordered:
        ordered_odb = trunk_odb
    if ordered:
        break
if ordered:
    fallback_odb = ordered_odb
else:
    # Every layer open for the marker nets, from the stage's database. A
    # supply net named by a marker keeps its grid.
    fallback_odb = os.path.join(work_dir, "fallback.odb")
    every = set(trunks) | set(cleared["named"])
    every_file = os.path.join(work_dir, "fallback_every.txt")
    write_nets(every_file, every)
    routed = step("route", work_odb, fallback_odb, "--nets", every_file, "--layers", "Metal1-Metal5",
                  "--iterations", "16", "--drc-report", os.path.join(report_dir, "trunks_fallback_drc.rpt"))
    lines.append(summary("every layer", every, "Metal1-Metal5", routed))
    if not clean(routed):
        with open(stage_report, "a") as file:
            file.write("== fallback\n")
            file.writelines(f"{line}\n" for line in lines + ["markers, changed held nets or nets without wire left"])
        sys.exit("trunk_fallback: the pass on every layer did not end clean")
with open(stage_report, "a") as file:
    file.write("== fallback\n")
    file.writelines(f"{line}\n" for line in lines)

# Antennas, fill, legality and extraction as the stage would have done them,
# by the stage itself with no net to route first (report trunks_route.rpt)
empty = os.path.join(flow_dir, "trunks_fallback_nets.txt")
open(empty, "w").close()
command = ["openroad", "-python", "-no_splash", "-exit", "-threads", threads, held_route,
           "--input", os.path.relpath(fallback_odb, flow_dir)[:-len(".odb")], "--output", "trunks",
           "--start-nets", empty]
sys.exit(subprocess.run(command).returncode)

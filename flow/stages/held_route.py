# Nets routed with every other net held: the clock trunks again on the trunk
# layers, or the nets that a closure round changed

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--input", default="closure3", help="stage to read")
parser.add_argument("--output", default="trunks", help="stage to write")
parser.add_argument("--start-nets", help="file of the nets to route first; all trunks without it")
parser.add_argument("--first-iterations", type=int, default=8)
parser.add_argument("--iterations", type=int, default=16)
parser.add_argument("--passes", type=int, default=4, help="router passes at most, the first included")
parser.add_argument("--step", choices=["blocked", "route", "antennas", "finish", "move"],
                    help="one step, run by the stage itself")
parser.add_argument("--read")
parser.add_argument("--write")
parser.add_argument("--result")
parser.add_argument("--nets")
parser.add_argument("--layers")
parser.add_argument("--drc-report")
parser.add_argument("--repair", action="store_true")
parser.add_argument("--release-near", help="file of marker boxes whose held neighbours are routed too")
parser.add_argument("--stuck", help="file of markers against a supply rail whose cells are moved")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source $::env(FLOW_ROOT)/flow/lib/stage.tcl")
tcl("source $::env(FLOW_ROOT)/flow/$design/route.tcl")
tcl("source $::env(FLOW_ROOT)/flow/$design/closure.tcl")
tcl("source $::env(FLOW_ROOT)/flow/$design/clock.tcl")
flow_dir = os.environ["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
signal_layers = "Metal1-Metal5"
block = None


def write_result(result):
    with open(args.result, "w") as file:
        json.dump(result, file)


# Held nets
def wire_digest(net):
    wire = net.getWire()
    digest = hashlib.md5()
    if wire is not None:
        count = wire.count()
        digest.update(bytes(wire.getOpcode(index) for index in range(count)))
        digest.update(",".join(str(wire.getData(index)) for index in range(count)).encode())
    for layer, via, box, congested, term, jumper in guide_list(net):
        digest.update(f"{layer.getName()} {via.getName() if via else ''} {box} {congested} {term} {jumper};".encode())
    return digest.hexdigest()


def guide_list(net):
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
    return guides


def snapshot():
    return {net.getId(): wire_digest(net) for net in block.getNets() if not net.isSpecial()}


def changed_nets(before, routed_ids):
    changed = []
    for net in block.getNets():
        identifier = net.getId()
        if identifier in routed_ids or identifier not in before:
            continue
        if net.isSpecial() or len(list(net.getSWires())) or wire_digest(net) != before[identifier]:
            changed.append(net.getName())
    return changed


def add_box(swire, layer, x0, y0, x1, y1):
    # The router rejects a special box whose sides are both odd (DRT-0102),
    # so such a box grows by one unit.
    if (x1 - x0) % 2 and (y1 - y0) % 2:
        x1 += 1
    odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "STRIPE")


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "STRIPE")
            else:
                add_box(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # The path iterator skips patches, so they are decoded here.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx0, dy0, dx1, dy1 = (wire.getData(index + offset) for offset in range(4))
            add_box(swire, decoder.getLayer(), point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
    net.setSpecial()


def read_markers(path):
    markers = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("violation type:"):
                markers.append(set())
            elif words and words[0] == "srcs:":
                markers[-1].update(word[4:] for word in words[1:] if word.startswith("net:"))
    return markers


# Each marker's box in microns and its layer, in the report's order
def read_marker_boxes(path):
    boxes = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("violation type:"):
                boxes.append(None)
            match = pattern.search(line)
            if match:
                if not boxes or boxes[-1] is not None:
                    sys.exit(f"read_marker_boxes: a box without its marker in {path}")
                boxes[-1] = [match.group(5)] + [float(match.group(index)) for index in range(1, 5)]
    if None in boxes:
        sys.exit(f"read_marker_boxes: a marker without a box in {path}")
    return boxes


# Held signal nets with a wire shape within reach of one of the boxes (any
# layer). Clock nets stay held, since they keep to their own layers.
def nets_near(boxes, excluded):
    dbu = block.getDbUnitsPerMicron()
    reach = dbu
    grown = [(round(x0 * dbu) - reach, round(y0 * dbu) - reach, round(x1 * dbu) + reach, round(y1 * dbu) + reach)
             for _, x0, y0, x1, y1 in boxes]
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getId() in excluded or net.getSigType() == "CLOCK":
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
            found.append(net)
    return found



# Router step
# Every net but the routed ones that has a wire is copied into special
# wires, marked special and its wire detached, because the router deletes
# the wire of every net it finds one on, special nets included, unless the
# wire is FIXED. Guides of all other nets are set aside, so the router sees
# no other net to route. The router keeps its own copy of the design from
# one call to the next, and a second call in the same process fails with
# DRT-0053 once the held nets differ, so each call is a process of its own.
def route_step():
    global block
    design.readDb(args.read)
    block = design.getBlock()
    with open(args.nets) as file:
        names = [line.rstrip("\n") for line in file if line.strip()]
    nets = [block.findNet(name) for name in names]
    if None in nets:
        sys.exit(f"net {names[nets.index(None)]} not found")
    routed_ids = {net.getId() for net in nets}
    released = []
    if args.release_near:
        with open(args.release_near) as file:
            released = nets_near(json.load(file), routed_ids)
        nets += released
        routed_ids.update(net.getId() for net in released)
        print(f"{args.output}: {len(released)} held nets beside the markers routed too", flush=True)
    before = snapshot()
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    held = []
    aside = []
    for net in block.getNets():
        if net.isSpecial() or net.getId() in routed_ids:
            continue
        guides = guide_list(net)
        net.clearGuides()
        if net.getWire() is not None:
            hold(net)
            wire = net.getWire()
            wire.detach()
            held.append((net, wire))
        aside.append((net, guides))
    print(f"{args.output}: routing {len(nets)} nets on {args.layers}, {len(held)} held", flush=True)

    minimum_layer = block.getMinRoutingLayer()
    maximum_layer = block.getMaxRoutingLayer()
    tcl(f"set_routing_layers -signal {args.layers}")
    tcl(f"detailed_route -no_pin_access -output_drc {args.drc_report} -droute_end_iter {args.iterations} -verbose 1")
    access_points = [int(value) for value in tcl("remove_access_point_copies").split()]
    block.setMinRoutingLayer(minimum_layer)
    block.setMaxRoutingLayer(maximum_layer)

    for net, wire in held:
        wire.attach(net)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()

    # New guides go in first, so they are restored in reverse.
    for net, guides in aside:
        for layer, via, box, congested, term, jumper in reversed(guides):
            guide = odb.dbGuide_create(net, layer, via, odb.Rect(*box), congested)
            guide.setIsConnectedToTerm(term)
            guide.setIsJumper(jumper)

    changed = changed_nets(before, routed_ids)
    unrouted = [net.getName() for net in nets if net.getWire() is None]
    design.writeDb(args.write)
    write_result({"held": len(held), "changed": changed, "unrouted": unrouted,
                  "released": sorted(net.getName() for net in released), "access_points": access_points,
                  "markers": [sorted(names) for names in read_markers(args.drc_report)],
                  "boxes": read_marker_boxes(args.drc_report)})


# Antenna step
def antennas_step():
    global block
    tcl("read_timing_views")
    tcl(f"read_db {args.read}")
    block = design.getBlock()
    violations = int(tcl("check_antennas"))
    result = {"violations": violations, "diodes": 0, "nets": [], "changed": []}
    if not violations or not args.repair:
        write_result(result)
        return

    # The fillers come out so that the diodes find room. They go back at
    # the end of the stage.
    tcl("remove_fillers")
    names_before = {inst.getName() for inst in block.getInsts()}
    before = snapshot()
    tcl("repair_antennas")
    diode_master = tcl("set closure_diode")
    diodes = [inst for inst in block.getInsts()
              if inst.getName() not in names_before and inst.getMaster().getName() == diode_master]

    # Legalise the new diodes alone, with padding
    diode_names = {inst.getName() for inst in diodes}
    locked = [inst for inst in block.getInsts()
              if inst.getPlacementStatus() == "PLACED" and inst.getName() not in diode_names]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    tcl("apply_padding")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")

    affected = {}
    for inst in diodes:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                affected[net.getId()] = net.getName()

    # The new diodes have no pin access yet; it is computed on all signal
    # layers, as the full route computes it.
    tcl(f"set_routing_layers -signal {signal_layers}")
    tcl("pin_access")
    result["access_points"] = [int(value) for value in tcl("remove_access_point_copies").split()]
    result.update(diodes=len(diodes), nets=sorted(affected.values()),
                  changed=changed_nets(before, set(affected)))
    design.writeDb(args.write)
    write_result(result)


# Blocked wires
# A held net keeps its wires, and the router checks no held shape against a
# cell placed after them. In run route-6, Metal1 wires of unchanged nets ran
# through hold buffers that the closure rounds had placed on them (89 Metal1
# spacing markers and 12 shorts in sign-off's DRC and LVS). So before routing
# every net whose Metal1 wire or via overlaps a cell's Metal1 shape of another
# net (pins and obstructions, fill aside) is routed again. A shape counts when
# it comes closer than just under the Metal1 spacing, measured corner to corner
# as the rule measures it, so that legal neighbours do not count.
def blocked_nets():
    metal1 = block.getDataBase().getTech().findLayer("Metal1")
    reach = 170
    bucket = 5000
    grid = {}
    master_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")) or master.isBlock():
            continue
        if master.getName() not in master_shapes:
            shapes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() == metal1:
                            shapes.append((mterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            for box in master.getObstructions():
                if box.getTechLayer() == metal1:
                    shapes.append((None, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            master_shapes[master.getName()] = shapes
        box = inst.getBBox()
        origin_x, origin_y = box.xMin(), box.yMin()
        width, height = master.getWidth(), master.getHeight()
        orient = inst.getOrient()
        for pin, (lx0, ly0, lx1, ly1) in master_shapes[master.getName()]:
            if orient in ("MY", "R180"):
                lx0, lx1 = width - lx1, width - lx0
            if orient in ("MX", "R180"):
                ly0, ly1 = height - ly1, height - ly0
            elif orient not in ("R0", "MY"):
                sys.exit(f"blocked_nets: {inst.getName()} has orientation {orient}")
            rect = odb.Rect(origin_x + lx0, origin_y + ly0, origin_x + lx1, origin_y + ly1)
            net = None
            if pin is not None:
                iterm = inst.findITerm(pin)
                net = iterm.getNet().getId() if iterm is not None and iterm.getNet() is not None else None
            entry = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), net)
            for gx in range(rect.xMin() // bucket, rect.xMax() // bucket + 1):
                for gy in range(rect.yMin() // bucket, rect.yMax() // bucket + 1):
                    grid.setdefault((gx, gy), []).append(entry)

    blocked = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        identifier = net.getId()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        hit = False
        while not hit and paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while not hit and paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None or via.getBottomLayer() != metal1:
                        continue
                    x, y = shape.getViaXY()
                    pads = [box for box in via.getBoxes() if box.getTechLayer() == metal1]
                    if not pads:
                        continue
                    box = (x + pads[0].xMin(), y + pads[0].yMin(), x + pads[0].xMax(), y + pads[0].yMax())
                elif shape.getTechLayer() != metal1:
                    continue
                else:
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                for gx in range((box[0] - reach) // bucket, (box[2] + reach) // bucket + 1):
                    for gy in range((box[1] - reach) // bucket, (box[3] + reach) // bucket + 1):
                        for ex0, ey0, ex1, ey1, owner in grid.get((gx, gy), ()):
                            if owner == identifier:
                                continue
                            apart_x = max(ex0 - box[2], box[0] - ex1, 0)
                            apart_y = max(ey0 - box[3], box[1] - ey1, 0)
                            if apart_x * apart_x + apart_y * apart_y < reach * reach:
                                hit = True
                                break
                        if hit:
                            break
                    if hit:
                        break
        if hit:
            blocked.append(net.getName())
    return sorted(blocked)


# Nets with two pins or more and no wire. Repair that tries a move and undoes
# it leaves a net's pins as they were and its wire gone, so the list of
# changed nets misses it (run route-7: g_line[3].ram_a_din[12] and two more
# were unrouted from the second closure round to sign-off).
def wireless_nets():
    return sorted(net.getName() for net in design.getBlock().getNets()
                  if not net.isSpecial() and net.getWire() is None
                  and len(net.getITerms()) + len(net.getBTerms()) >= 2)


def blocked_step():
    global block
    design.readDb(args.read)
    block = design.getBlock()
    write_result({"blocked": blocked_nets(), "wireless": wireless_nets()})


# Moving step
# A marker that a signal net keeps from one pass to the next against a supply
# rail cannot be cleared by routing held neighbours again, since the rail
# stays. In run route-16 the ECO's new delay cell hold30646 kept a Metal1
# short between its output net and VSS, on the rail beside _093797_, through
# all four passes. So each cell on such a marker's signal nets within 2 um of
# its box (no macro, no clock cell, nothing fixed) is moved by one cell width
# at a time along its row, then one row up or down, with every other cell
# locked, until the legaliser leaves it somewhere else. Its nets lose their
# wires and are routed with the marker's nets in the next pass.
def move_step():
    global block
    design.readDb(args.read)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    reach = 2 * dbu
    with open(args.stuck) as file:
        stuck = json.load(file)
    candidates = {}
    for names, (_, x0, y0, x1, y1) in stuck:
        box = (round(x0 * dbu) - reach, round(y0 * dbu) - reach, round(x1 * dbu) + reach, round(y1 * dbu) + reach)
        for name in names:
            net = block.findNet(name)
            if net is None or net.isSpecial():
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                bbox = inst.getBBox()
                if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("PLACED", "LOCKED"):
                    continue
                if any(other.getNet() is not None and other.getNet().getSigType() == "CLOCK"
                       for other in inst.getITerms()):
                    continue
                if bbox.xMin() <= box[2] and bbox.xMax() >= box[0] and bbox.yMin() <= box[3] and bbox.yMax() >= box[1]:
                    candidates[inst.getName()] = inst
    moved = []
    nets = set()
    row_height = block.getRows()[0].getSite().getHeight()
    for name, inst in sorted(candidates.items()):
        start = inst.getLocation()
        width = inst.getMaster().getWidth()
        tries = [(dx * width, 0) for dx in (1, -1, 2, -2, 3, -3)] + [(0, row_height), (0, -row_height)]
        others = [other for other in block.getInsts()
                  if other.getPlacementStatus() == "PLACED" and other.getName() != name]
        for other in others:
            other.setPlacementStatus("LOCKED")
        inst.setPlacementStatus("PLACED")
        placed = None
        for dx, dy in tries:
            inst.setLocation(start[0] + dx, start[1] + dy)
            inst.setPlacementStatus("PLACED")
            tcl("apply_padding")
            tcl("detailed_placement")
            if tuple(inst.getLocation()) != tuple(start):
                placed = inst.getLocation()
                break
        for other in others:
            other.setPlacementStatus("PLACED")
        if placed is None:
            inst.setLocation(*start)
            continue
        moved.append(f"{name} {start[0] / dbu:.2f},{start[1] / dbu:.2f} to {placed[0] / dbu:.2f},{placed[1] / dbu:.2f}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                nets.add(net.getName())
    if moved:
        tcl(f"set_routing_layers -signal {signal_layers}")
        tcl("pin_access")
        tcl("remove_access_point_copies")
    design.writeDb(args.write)
    write_result({"moved": moved, "nets": sorted(nets)})


# Closing step
def finish_step():
    global block
    tcl("read_timing_views")
    tcl(f"read_db {args.read}")
    tcl("filler_placement $fill_cells")
    tcl("global_connect")
    tcl("set_placement_padding -masters [padded_masters] -left 0 -right 0")
    legality_report = os.path.join(report_dir, f"{args.output}_legality.rpt")
    if os.path.exists(legality_report):
        os.remove(legality_report)
    legal = tcl(f"expr {{[catch {{check_placement -verbose -report_file_name {legality_report}}} message] "
                f"? \"fail $message\" : \"pass\"}}")
    tcl(f"save_stage {args.output}")

    # Extraction rewrites the router's patches, so it comes after the save.
    tcl("define_process_corner -ext_model_index 0 X")
    tcl("extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules")
    tcl("adjust_rc -cc_factor 1.12 -gndc_factor 1.12")
    tcl(f"write_spef $flow_dir/{args.output}_slow.spef")
    tcl("adjust_rc -cc_factor 0.88 -gndc_factor 0.88")
    tcl(f"write_spef $flow_dir/{args.output}_fast.spef")

    # Timing from the new wires, under the functional constraints
    tcl(f"read_spef -corner slow $flow_dir/{args.output}_slow.spef")
    tcl(f"read_spef -corner fast $flow_dir/{args.output}_fast.spef")
    tcl("set ::clock_tree_built 1")
    tcl("read_constraints $sdc_func")
    tcl("set_propagated_clock [all_clocks]")
    slacks = []
    for label, scene, side in (("setup_wns_slow", "slow", "max"), ("setup_tns_slow", "slow", "max"),
                               ("hold_wns_slow", "slow", "min"), ("hold_wns_fast", "fast", "min"),
                               ("hold_tns_fast", "fast", "min")):
        command = "total_negative_slack_scene_cmd" if "tns" in label else "worst_slack_scene"
        value = float(tcl(f"sta::time_sta_ui [sta::{command} [sta::find_scene {scene}] {side}]"))
        slacks.append(f"{label} {value:.3f}")
    timing_report = os.path.join(report_dir, f"{args.output}_timing.rpt")
    tcl(f"report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 "
        f"-sort_by_slack -format end -digits 3 > {timing_report}")
    tcl(f"report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 "
        f"-sort_by_slack -fields {{slew cap fanout}} -digits 3 >> {timing_report}")
    tcl(f"report_check_types -max_slew -max_capacitance -violators >> {timing_report}")
    write_result({"legality": legal, "slacks": slacks, "wireless": wireless_nets()})


if args.step:
    {"blocked": blocked_step, "route": route_step, "antennas": antennas_step,
     "finish": finish_step, "move": move_step}[args.step]()
    sys.exit(0)


# Stage
start = time.time()
step_start = start
steps = []
report = []
failures = []
held_calls = 0
held_changed = 0
after = []
# A closure round writes its own report, so this one is kept apart.
report_name = f"{args.output}_route.rpt" if args.start_nets else f"{args.output}.rpt"
work_dir = os.path.join(flow_dir, f"{args.output}_work")
os.makedirs(work_dir, exist_ok=True)
work_odb = os.path.join(work_dir, "work.odb")
output_odb = os.path.join(flow_dir, f"{args.output}.odb")
if os.path.exists(output_odb):
    os.remove(output_odb)


def step(label):
    global step_start
    now = time.time()
    steps.append(f"{label} {now - step_start:.0f} s")
    print(f"{args.output}: {label} {now - step_start:.0f} s", flush=True)
    step_start = now


def run_step(name, read, *options):
    result_file = os.path.join(work_dir, f"{name}.json")
    if os.path.exists(result_file):
        os.remove(result_file)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", os.environ["FLOW_THREADS"],
               os.path.abspath(__file__), "--step", name, "--output", args.output,
               "--read", read, "--write", work_odb, "--result", result_file, *options]
    status = subprocess.run(command).returncode
    if status or not os.path.exists(result_file):
        failures.append(f"{name} step failed with status {status}")
        return None
    with open(result_file) as file:
        return json.load(file)


tcl(f"read_db $flow_dir/{args.input}.odb")
block = design.getBlock()
trunk_names = {line for line in tcl("join [lmap net [trunk_nets] {$net getName}] \\n").split("\n") if line}
special_names = {net.getName() for net in block.getNets() if net.isSpecial()}
trunk_layers = tcl("set clock_trunk_layers")
antenna_rounds = int(tcl("set closure_antenna_rounds"))
current = os.path.join(flow_dir, f"{args.input}.odb")
step("read")


# A marker between a trunk and a signal net moves the signal net, which may
# use every layer. A trunk goes again only with no signal net beside it.
def marker_groups(markers):
    trunks = set()
    signals = set()
    for names in markers:
        names = [name for name in names if name not in special_names]
        signal = [name for name in names if name not in trunk_names]
        if signal:
            signals.update(signal)
        else:
            trunks.update(names)
    groups = []
    if signals:
        groups.append(("signal", sorted(signals), signal_layers))
    if trunks:
        groups.append(("trunks", sorted(trunks), trunk_layers))
    return groups


# Route the groups, then the nets that the router's report names, until a
# pass leaves no marker. A marker that a signal net keeps from one pass to
# the next against a pin or a held wire (run route-7's third closure round: a
# resized buffer's output short to its own VSS pin, four passes alike) gets
# its held neighbours routed with it in the next pass. Returns every net routed.
def route_until_clean(label, groups, iterations):
    global current, held_calls, held_changed
    routed = set()
    markers = []
    previous = set()
    release = []
    for number in range(1, args.passes + 1):
        markers = []
        seen = set()
        for name, nets, layers in groups:
            nets_file = os.path.join(work_dir, "nets.txt")
            with open(nets_file, "w") as file:
                file.writelines(f"{net}\n" for net in nets)
            drc_report = os.path.join(report_dir, f"{args.output}_{label}_{number}_{name}_drc.rpt")
            options = ["--nets", nets_file, "--layers", layers, "--iterations",
                       str(iterations if number == 1 else args.iterations), "--drc-report", drc_report]
            if name == "signal" and release:
                release_file = os.path.join(work_dir, "release.json")
                with open(release_file, "w") as file:
                    json.dump(release, file)
                options += ["--release-near", release_file]
            result = run_step("route", current, *options)
            step(f"{label} pass {number} {name}")
            if result is None:
                return routed
            current = work_odb
            routed.update(nets)
            routed.update(result["released"])
            held_calls += 1
            held_changed += len(result["changed"])
            report.append(f"{label} pass {number} {name} nets {len(nets)} layers {layers} "
                          f"markers {len(result['markers'])} held_nets {result['held']} "
                          f"held_nets_changed {len(result['changed'])} unrouted {len(result['unrouted'])} "
                          f"access_points {result['access_points'][0]} copies_removed {result['access_points'][1]}"
                          + (f" released {len(result['released'])}" if result["released"] else ""))
            if result["changed"] or result["unrouted"]:
                failures.append(f"{label} pass {number} {name}: {len(result['changed'])} held nets changed "
                                f"({' '.join(result['changed'][:5])}), {len(result['unrouted'])} nets without wire")
                return routed
            markers += result["markers"]
            seen.update((tuple(names), tuple(box)) for names, box in zip(result["markers"], result["boxes"]))
        if not markers:
            return routed
        kept = sorted(seen & previous)
        release = [list(box) for names, box in kept if not any(name in trunk_names for name in names)]
        # a rail marker counts as kept when the same nets had one in the pass before, wherever its box
        stuck = [[list(names), list(box)] for names, box in sorted(seen)
                 if names in {other for other, _ in previous}
                 and any(name in special_names for name in names) and not any(name in trunk_names for name in names)]
        previous = seen
        groups = marker_groups(markers)
        if stuck and number < args.passes:
            stuck_file = os.path.join(work_dir, "stuck.json")
            with open(stuck_file, "w") as file:
                json.dump(stuck, file)
            # A move that fails writes nothing, so the passes go on from the database as it was.
            result = run_step("move", current, "--stuck", stuck_file)
            step(f"{label} pass {number} move")
            if result is None:
                report.append(f"{label} pass {number} markers_on_rails {len(stuck)} move failed: {failures.pop()}")
                result = {"moved": [], "nets": []}
            else:
                current = work_odb
                report.append(f"{label} pass {number} markers_on_rails {len(stuck)} moved {len(result['moved'])}"
                              + "".join(f"; {line}" for line in result["moved"]))
            if result["nets"]:
                signal = set(result["nets"])
                for name, nets, layers in groups:
                    if name == "signal":
                        signal.update(nets)
                groups = [group for group in groups if group[0] != "signal"] + \
                    [("signal", sorted(signal), signal_layers)]
        if not groups:
            break
    failures.append(f"{label}: {len(markers)} router markers left")
    return routed


def finish():
    sections = [
        ("routing", report),
        ("held nets", [f"routing_calls {held_calls}", f"held_nets_changed {held_changed}"]),
        ("failures", failures or ["none"]),
        ("after, extracted", after),
        ("wall time", steps + [f"total {time.time() - start:.0f} s"]),
    ]
    with open(os.path.join(report_dir, report_name), "w") as file:
        for title, lines in sections:
            file.write(f"== {title}\n")
            file.writelines(f"{line}\n" for line in lines)
    if failures:
        print("trunks: failed: " + "; ".join(failures), flush=True)
        sys.exit(1)
    shutil.rmtree(work_dir)


# First nets
def split_groups(names):
    signal = sorted(name for name in names if name not in trunk_names)
    trunks = sorted(name for name in names if name in trunk_names)
    return [(group, nets, layers) for group, nets, layers in
            (("signal", signal, signal_layers), ("trunks", trunks, trunk_layers)) if nets]


def blocked(read):
    result = run_step("blocked", read)
    if result is None:
        finish()
    return result["blocked"] + result["wireless"]


start_result = run_step("blocked", current)
if start_result is None:
    finish()
start_blocked = start_result["blocked"] + start_result["wireless"]
report.append(f"blocked nets {len(start_result['blocked'])}")
report.append(f"nets without wire {len(start_result['wireless'])}")
if args.start_nets:
    first_iterations = int(tcl("set closure_route_end_iteration"))
    with open(args.start_nets) as file:
        start_names = [line.strip() for line in file if line.strip()]
    report.append(f"changed nets {len(start_names)}")
    names = sorted(set(start_names) | set(start_blocked))
    if names:
        route_until_clean("changed", split_groups(names), first_iterations)
else:
    report.append(f"trunks {len(trunk_names)}")
    signal = [name for name in start_blocked if name not in trunk_names]
    route_until_clean("trunks", [("trunks", sorted(trunk_names), trunk_layers)] +
                      ([("signal", signal, signal_layers)] if signal else []), args.first_iterations)
if failures:
    finish()


# Antennas
for round_number in range(1, antenna_rounds + 2):
    repair = round_number <= antenna_rounds
    result = run_step("antennas", current, *(["--repair"] if repair else []))
    step(f"antennas {round_number}")
    if result is None:
        finish()
    report.append(f"antenna check {round_number} violations {result['violations']} diodes {result['diodes']} "
                  f"nets {len(result['nets'])} other_nets_changed {len(result['changed'])}"
                  + (f" access_points {result['access_points'][0]} copies_removed {result['access_points'][1]}"
                     if "access_points" in result else ""))
    if not result["violations"]:
        break
    if not repair:
        failures.append(f"{result['violations']} antenna violations left after {antenna_rounds} rounds")
        finish()
    if not result["nets"]:
        failures.append(f"antenna repair {round_number}: no net got a diode")
        finish()

    # A net whose wires or guides the repair touched besides those given
    # diodes (three in run route-6's first round) is routed again with them.
    current = work_odb
    held_changed += len(result["changed"])
    nets = set(result["nets"]) | set(result["changed"]) | set(blocked(current))
    route_until_clean(f"antenna{round_number}", split_groups(sorted(nets)), args.iterations)
    if failures:
        finish()


# Fill, legality, save and extraction
result = run_step("finish", current)
step("fill, legality, save and extraction")
if result is not None:
    report.append(f"legality {result['legality']}")
    report.append(f"nets without wire at the end {len(result['wireless'])}")
    if result["wireless"]:
        failures.append(f"{len(result['wireless'])} nets without wire: {' '.join(result['wireless'][:5])}")
    after = result["slacks"]
    print("after, extracted: " + " ".join(after), flush=True)
finish()

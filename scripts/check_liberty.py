"""Port timing of gfast_fec through its Liberty model, against the budgets and the block's own timing."""

# The model is instantiated alone in a wrapper netlist and timed in sta
# under the hand-off SDC of the same corner, with propagated clocks, so the
# clock port's driver and the chip's 5% OCV on the model's arcs count as they
# would at the chip. The block's own figures come from the session that wrote
# the model (flow/stages/handoff_liberty.tcl).
#   python3 scripts/check_liberty.py --lib MODEL.lib --cells CELLS.lib --netlist gfast_fec.v \
#     --sdc func_slow.sdc --own ports_slow.txt --report REPORT [--work FOLDER]
# Exit status: 0 every budget is met both ways and the two agree, 1 a budget is
# missed or they disagree, 2 an input is missing or sta failed.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The model carries no OCV of its own (write_timing_model leaves the derates
# out), so its constraint arcs miss the 5% early and late derate of the
# block's inner data and clock paths. A port path and its clock latency stay
# within one period, so model and block may differ by up to 10% of it.
AGREEMENT = 0.10

# The resets' worst paths are crossing bounds (set_max_delay
# -ignore_clock_latency), which leave the clock latency out, while the
# model's arcs have the latency inside them.
UNCOMPARED = {"reset_in": "its worst path is a crossing bound that leaves out the clock latency inside the model's arcs"}


class CheckError(Exception):
    pass


def port_declarations(netlist, top):
    """(direction, range, name) of the top module's ports, from its Verilog."""
    with open(netlist) as file:
        text = file.read(1 << 20)
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if start is None:
        raise CheckError(f"{netlist} has no module {top}")
    body = text[start.end():].split("endmodule", 1)[0]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        raise CheckError(f"no port declarations in {netlist}")
    return [port for port in ports if port[2] not in ("VDD", "VSS")]


def write_wrapper(ports, top, path):
    names = [name for _, _, name in ports]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_slacks(path):
    """{(group, side): (clock, budget, slack or None, start, end)}"""
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if len(words) == 5 and words[4] == "none":
                found[(words[0], words[1])] = (words[2], words[3], None, "", "")
            elif len(words) == 7:
                found[(words[0], words[1])] = (words[2], words[3], float(words[4]), words[5], words[6])
            else:
                raise CheckError(f"cannot read line of {path}: {line.strip()}")
    if not found:
        raise CheckError(f"{path} holds no port slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the block's timing model")
    parser.add_argument("--cells", required=True, help="the kit's cell Liberty of the same corner, for the drivers")
    parser.add_argument("--netlist", required=True, help="the block's Verilog, read for its ports")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the same corner")
    parser.add_argument("--own", required=True, help="port slacks of the block's own timing")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", default=None)
    parser.add_argument("--top", default="gfast_fec")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        for path in (args.lib, args.cells, args.netlist, args.sdc, args.own):
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
        work = args.work or os.path.splitext(args.report)[0]
        os.makedirs(work, exist_ok=True)
        wrapper = os.path.join(work, "wrapper.v")
        model_slacks = os.path.join(work, "model_ports.txt")
        write_wrapper(port_declarations(args.netlist, args.top), args.top, wrapper)
        script = os.path.join(work, "model.tcl")
        with open(script, "w") as file:
            file.write("\n".join([
                f"read_liberty {os.path.abspath(args.cells)}",
                f"read_liberty {os.path.abspath(args.lib)}",
                f"read_verilog {os.path.abspath(wrapper)}",
                f"link_design {args.top}_wrapper",
                f"read_sdc {os.path.abspath(args.sdc)}",
                "set_propagated_clock [all_clocks]",
                f"source {os.path.join(ROOT, 'flow/lib/port_timing.tcl')}",
                f"write_port_slacks {os.path.abspath(model_slacks)}",
                ""]))
        if os.path.exists(model_slacks):
            os.remove(model_slacks)
        log = os.path.join(work, "model.log")
        with open(log, "w") as file:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit", script],
                                 stdout=file, stderr=subprocess.STDOUT, timeout=1800)
        with open(log) as file:
            errors = [line.strip() for line in file if line.startswith("Error")]
        if run.returncode or errors or not os.path.exists(model_slacks):
            raise CheckError(f"sta failed (status {run.returncode}), see {log}: {' '.join(errors[:3])}")

        with open(args.sdc) as file:
            periods = {name: float(period) for name, period in
                       re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", file.read())}
        own = read_slacks(args.own)
        model = read_slacks(model_slacks)
        failures = []
        lines.append("== port slack, block's own timing against its model (ns)")
        lines.append(f"{'group':10} {'side':5} {'clock':5} {'budget':8} {'own':>8} {'model':>8} {'model-own':>10}  worst port")
        for key in own:
            clock, budget, own_slack, start, end = own[key]
            if key not in model:
                raise CheckError(f"the model's timing has no group {key[0]} {key[1]}")
            model_slack = model[key][2]
            port = start if key[0].endswith("_in") else end
            if own_slack is None and model_slack is None:
                lines.append(f"{key[0]:10} {key[1]:5} {clock:5} {budget:8} {'none':>8} {'none':>8} {'':>10}")
                continue
            if own_slack is None or model_slack is None:
                failures.append(f"{key[0]} {key[1]}: timed in {'the model' if own_slack is None else 'the block'} only")
                lines.append(f"{key[0]:10} {key[1]:5} {clock:5} {budget:8} {own_slack!s:>8} {model_slack!s:>8}")
                continue
            difference = model_slack - own_slack
            lines.append(f"{key[0]:10} {key[1]:5} {clock:5} {budget:8} {own_slack:8.3f} {model_slack:8.3f} "
                         f"{difference:10.3f}  {port}")
            if own_slack < 0:
                failures.append(f"{key[0]} {key[1]}: the block misses its budget by {-own_slack:.3f} ns")
            if model_slack < 0:
                failures.append(f"{key[0]} {key[1]}: the model misses the budget by {-model_slack:.3f} ns")
            if clock not in periods:
                raise CheckError(f"{args.sdc} creates no clock {clock}")
            limit = AGREEMENT * periods[clock]
            if key[0] in UNCOMPARED:
                continue
            if abs(difference) > limit:
                failures.append(f"{key[0]} {key[1]}: model and block differ by {difference:.3f} ns "
                                f"(at most {limit:.3f})")
        lines.append(f"note: agreement within {AGREEMENT:.0%} of the group's clock period; the model holds "
                     f"no OCV of its own")
        lines += [f"note: {group} not compared, {reason}" for group, reason in UNCOMPARED.items()]
        status = 1 if failures else 0
        lines.append("== result")
        lines += ["PASS"] if not failures else [f"FAIL {len(failures)}"] + failures
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        status = 2
        lines += ["== result", f"ERROR {error}"]
    folder = os.path.dirname(args.report)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


main()

#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the gate-level netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TOP = "gfast_fec"
CHAIN_COUNT = 8
CHAIN_CLOCKS = {chain: "clk" for chain in range(7)} | {7: "pclk"}
HALF_PERIOD_NS = 20

# Cells that pass scan data through, with their data pin and whether they invert
THROUGH_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", True),
    (re.compile(r"sg13g2_(dllrq|dlhq|dlhrq|dllr|dlhr)_\d+$"), "D", False),
]
CLOCK_CELLS = [
    (re.compile(r"sg13g2_(buf|inv)_\d+$"), "A"),
    (re.compile(r"sg13g2_\w*lgcp_\d+$"), "CLK"),
]


class Failure(Exception):
    pass


# Chain report

def read_chain_report(path):
    chains = {}
    errors = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        header = re.fullmatch(r"== chain (\d+) clock (\S+) length (\d+)", text)
        if header:
            current = int(header.group(1))
            if current in chains:
                errors.append(f"line {number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif current is None or text.startswith("=") or " " in text:
            errors.append(f"line {number}: not understood: {text[:80]}")
        else:
            # OpenDB escapes brackets in instance names
            chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", text))
    return chains, errors


# Netlist

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    module = re.search(rf"^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"module {TOP} not found in {path}")
    body = module.group(1)

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[unescape(name)] = (match.group(1), width)

    instances = {}
    statement = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\)\s*;\n?", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
    for match in statement.finditer(body):
        kind = match.group(1)
        if kind in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        pins = {name: expr for name, expr in pin.findall(match.group(3))}
        instances[unescape(match.group(2))] = {"cell": kind, "pins": pins, "span": match.span()}

    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body, re.M):
        assigns[unescape(match.group(1))] = unescape(match.group(2))
    return ports, instances, assigns, text, module.start(1)


def macro_directions(cell):
    model = Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{cell}.v"
    if not model.exists():
        raise Failure(f"no model for {cell}")
    return {match.group(2): match.group(1) for match in
            re.finditer(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", model.read_text(), re.M)}


class Netlist:
    def __init__(self, path):
        self.ports, self.instances, self.assigns, self.text, self.body_start = read_netlist(path)
        self.cells = sorted({inst["cell"] for inst in self.instances.values()})
        kit = cell_models.read_kit_modules()
        self.kit_cells = [cell for cell in self.cells if cell in kit]
        self.macros = [cell for cell in self.cells if cell.startswith("RM_IHPSG13_")]
        unknown = sorted(set(self.cells) - set(self.kit_cells) - set(self.macros))
        if unknown:
            raise Failure("cells with no model: " + " ".join(unknown))
        directions = {cell: cell_models.port_directions(kit[cell]) for cell in self.kit_cells}
        directions |= {cell: macro_directions(cell) for cell in self.macros}
        self.directions = directions

        self.driver = {}
        for name, inst in self.instances.items():
            for pin_name, expr in inst["pins"].items():
                if directions.get(inst["cell"], {}).get(pin_name) == "output":
                    self.driver[unescape(expr)] = (name, pin_name)
        self.scan_flops = sorted(name for name, inst in self.instances.items() if "SCD" in inst["pins"])

    def write_shift_cone(self, path):
        """Netlist of the fan-in of every scan flop's clock, reset, scan enable and scan data.

        While SCE is 1 the scan mux ignores D, so the functional logic behind D can't change
        a shift, and leaving it out cuts the compile time several times over.
        """
        kept = set(self.scan_flops)
        pending = [f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)]
        for name in self.scan_flops:
            pending += [unescape(expr) for pin_name, expr in self.instances[name]["pins"].items() if pin_name != "D"]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigns:
                pending.append(self.assigns[net])
            driver = self.driver.get(net)
            if not driver or driver[0] in kept:
                continue
            inst_name = driver[0]
            kept.add(inst_name)
            inst = self.instances[inst_name]
            for pin_name, expr in inst["pins"].items():
                if self.directions[inst["cell"]].get(pin_name) == "output":
                    continue
                if pin_name == "D" and "SCD" in inst["pins"]:
                    continue
                pending += [unescape(part) for part in re.findall(r"\\\S+\s|[^{},\s]+", expr)]

        pieces = ["// Generated by scripts/scan_shift_sim.py from the layout flow's netlist. Do not edit.\n"]
        position = 0
        for name, inst in sorted(self.instances.items(), key=lambda item: item[1]["span"][0]):
            start, end = inst["span"]
            start += self.body_start
            end += self.body_start
            if name not in kept:
                pieces.append(self.text[position:start])
                position = end
            elif "SCD" in inst["pins"]:
                pieces.append(self.text[position:start])
                pieces.append(re.sub(r"\.D\((?:\\\S+\s|[^()\\])*?\)", ".D(1'b0)", self.text[start:end], count=1))
                position = end
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))
        return len(kept)

    def is_input(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        return self.ports.get(base, ("", 0))[0] == "input"

    def net_of(self, inst_name, pin_name):
        expr = self.instances[inst_name]["pins"].get(pin_name)
        return unescape(expr) if expr else None

    def trace_data(self, net):
        """Source of a scan data net through buffers and inverters: (kind, name, pin, inversions)."""
        inversions = 0
        for _ in range(200):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if self.is_input(net):
                return "port", net, None, inversions
            if net not in self.driver:
                return "undriven", net, None, inversions
            inst_name, pin_name = self.driver[net]
            cell = self.instances[inst_name]["cell"]
            if "SCD" in self.instances[inst_name]["pins"]:
                return "flop", inst_name, pin_name, inversions + (pin_name == "Q_N")
            for pattern, data_pin, inverting in THROUGH_CELLS:
                if pattern.match(cell):
                    net = self.net_of(inst_name, data_pin)
                    inversions += inverting
                    break
            else:
                return "cell", inst_name, cell, inversions
        return "loop", net, None, inversions

    def trace_clock(self, net):
        for _ in range(200):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if self.is_input(net):
                return net
            if net not in self.driver:
                return None
            inst_name, _ = self.driver[net]
            cell = self.instances[inst_name]["cell"]
            for pattern, clock_pin in CLOCK_CELLS:
                if pattern.match(cell):
                    net = self.net_of(inst_name, clock_pin)
                    break
            else:
                return None
        return None


# Pattern

def prbs15(seed, count):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


# Harness

def escaped(name):
    return "\\" + name + " "


def write_bench(path, netlist, chains, cycles, window, probes):
    lines = ["// Generated by scripts/scan_shift_sim.py. Do not edit.", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    for needed in ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in netlist.ports:
            raise Failure(f"port {needed} missing from the netlist")
    lines += ["", f"  {TOP} dut (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += [f"  always #{HALF_PERIOD_NS} clk = ~clk;", f"  always #{HALF_PERIOD_NS} pclk = ~pclk;", ""]

    probe_terms = [f"dut.{escaped(chains[chain]['flops'][probes[chain]])}.Q" for chain in range(CHAIN_COUNT)]
    lines += [
        f"  logic [{CHAIN_COUNT - 1}:0] pattern [0:{cycles - 1}];",
        "  integer log;",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    log = $fopen("shift.log", "w");',
        "",
        "    // shift mode, reset pulse with clocks running",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    repeat (4) @(negedge clk);",
        "    rst_n = 1'b1;",
        "    presetn = 1'b1;",
        "    repeat (4) @(negedge clk);",
        "",
        "    // one line per falling edge, after as many shifts as the cycle number",
        f"    for (int cycle = 0; cycle <= {cycles}; cycle++) begin",
        '      $fwrite(log, "S %0d %b %b\\n", cycle, scan_out, {' + ", ".join(reversed(probe_terms)) + "});",
        f"      if (cycle > {cycles - window}) begin",
    ]
    for chain in range(CHAIN_COUNT):
        terms = ", ".join(f"dut.{escaped(flop)}.Q" for flop in chains[chain]["flops"])
        lines.append(f'        $fwrite(log, "F %0d {chain} %b\\n", cycle, {{{terms}}});')
    lines += [
        "      end",
        f"      if (cycle < {cycles}) scan_in = pattern[cycle];",
        "      @(negedge clk);",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def sram_models(macros):
    folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [folder / f"{macro}.v" for macro in macros]
    if any("_1P_" in macro for macro in macros):
        files.append(folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        files.append(folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for file in files:
        if not file.exists():
            raise Failure(f"SRAM model {file} not found")
    return [str(file) for file in files]


def run(command, log, cwd, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.monotonic() - start


# Checks

def check_structure(netlist, chains):
    """Netlist order and inversion of every chain, against the report."""
    problems = {chain: [] for chain in chains}
    parity = {}
    for chain, entry in chains.items():
        flops = entry["flops"]
        missing = [flop for flop in flops if flop not in netlist.instances]
        if missing:
            problems[chain] += [f"not in the netlist: {flop}" for flop in missing]
            continue
        unscanned = [flop for flop in flops if "SCD" not in netlist.instances[flop]["pins"]]
        problems[chain] += [f"no scan input: {flop}" for flop in unscanned]
        if unscanned:
            continue

        inversions = []
        total = 0
        expected = ("port", f"scan_in[{chain}]")
        for flop in flops:
            kind, name, pin, count = netlist.trace_data(netlist.net_of(flop, "SCD"))
            if (kind, name) != expected:
                problems[chain].append(f"SCD of {flop} comes from {kind} {name}, report has {expected[1]}")
            total += count
            inversions.append(total)
            expected = ("flop", flop)
            clock = netlist.trace_clock(netlist.net_of(flop, "CLK"))
            if clock != entry["clock"]:
                problems[chain].append(f"{flop} is clocked from {clock}, report has {entry['clock']}")
        kind, name, pin, count = netlist.trace_data(f"scan_out[{chain}]")
        if (kind, name) != expected:
            problems[chain].append(f"scan_out[{chain}] comes from {kind} {name}, report has {expected[1]}")
        parity[chain] = (inversions, total + count)
    return problems, parity


def read_log(path):
    samples = {}
    snapshots = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "S":
            samples[int(fields[1])] = (fields[2], fields[3])
        elif fields[0] == "F":
            snapshots[(int(fields[1]), int(fields[2]))] = fields[3]
        else:
            raise Failure(f"unparsed simulation line: {line[:80]}")
    return samples, snapshots


def bit_value(char):
    return int(char) if char in "01" else None


def check_chain(chain, entry, parity, pattern, samples, snapshots, cycles, window, probe):
    """Returns (checked bits, first mismatch text or None, delay seen at scan_out)."""
    length = len(entry["flops"])
    inversions, out_parity = parity
    checked = 0
    first = None
    seen = []

    def note(cycle, text):
        nonlocal first
        if first is None or cycle < first[0]:
            first = (cycle, text)

    # scan_out, from the first cycle at which the pattern reaches it
    for cycle in range(length, cycles + 1):
        if cycle not in samples:
            raise Failure(f"simulation log has no cycle {cycle}")
        out = samples[cycle][0]
        value = bit_value(out[len(out) - 1 - chain])
        seen.append((cycle, value))
        expected = pattern[cycle - length] ^ (out_parity & 1)
        checked += 1
        if value != expected:
            note(cycle, f"scan_out[{chain}] is {out[len(out) - 1 - chain]}, expected {expected}")

    # middle flop, every cycle once the pattern has reached it
    for cycle in range(probe + 1, cycles + 1):
        bits = samples[cycle][1]
        char = bits[len(bits) - 1 - chain]
        expected = pattern[cycle - 1 - probe] ^ (inversions[probe] & 1)
        checked += 1
        if bit_value(char) != expected:
            note(cycle, f"{entry['flops'][probe]} (position {probe}) is {char}, expected {expected}")

    # every flop over the last cycles
    for cycle in range(cycles - window + 1, cycles + 1):
        bits = snapshots.get((cycle, chain))
        if bits is None or len(bits) != length:
            raise Failure(f"simulation log has no snapshot of chain {chain} at cycle {cycle}")
        for position, char in enumerate(bits):
            expected = pattern[cycle - 1 - position] ^ (inversions[position] & 1)
            checked += 1
            if bit_value(char) != expected:
                note(cycle, f"{entry['flops'][position]} (position {position}) is {char}, expected {expected}")

    # delay at which scan_out matches, to name a wrong length
    delay = None
    for candidate in range(max(1, length - 64), length + 65):
        if all(cycle - candidate >= 0 and value == pattern[cycle - candidate] ^ (out_parity & 1)
               for cycle, value in seen if cycle >= candidate):
            delay = candidate
            break
    return checked, first, delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/scan.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.rpt", help="chain report of the layout flow")
    parser.add_argument("--out", default="build/scansim/scan", help="build folder for the harness and the report")
    parser.add_argument("--extra", type=int, default=200, help="pattern bits beyond the longest chain")
    parser.add_argument("--window", type=int, default=32, help="cycles at which every flop is compared")
    parser.add_argument("--timeout", type=int, default=1080, help="seconds for compile and for run, each")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--shift-cone", action="store_true",
                        help="simulate only the fan-in of the scan flops' shift pins, about half the run time")
    parser.add_argument("--q-delay", default="0.1", help="clock-to-output delay of flops in ns, 0 for none")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(out / "obj", ignore_errors=True)
    for name in ("shift_cone.v", "scan_shift.vvp", "netlist.vvp", "shift.log", "compile.log", "run.log",
                 "elaborate.log", "scan_shift.rpt"):
        (out / name).unlink(missing_ok=True)
    report_path = out / "scan_shift.rpt"
    report = []
    for label, path in (("netlist", args.netlist), ("chains", args.chains)):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(Path(path).stat().st_mtime)) if Path(path).exists() else "missing"
        report.append(f"{label} {path} ({stamp})")
    failed = []

    def finish(code):
        report.append("RESULT " + ("PASS" if code == 0 else "FAIL"))
        report_path.write_text("\n".join(report) + "\n")
        print("\n".join(report))
        print(f"report {report_path}")
        sys.exit(code)

    try:
        # The flow may rewrite its outputs during a run, so the harness works on copies.
        for source, name in ((args.netlist, "netlist.v"), (args.chains, "scan_chains.rpt")):
            if not Path(source).is_file():
                raise Failure(f"{source} not found")
            shutil.copyfile(source, out / name)
        netlist_copy = out / "netlist.v"

        # inputs
        chains, errors = read_chain_report(out / "scan_chains.rpt")
        for error in errors:
            failed.append(f"chain report {error}")
        for chain in range(CHAIN_COUNT):
            if chain not in chains:
                failed.append(f"chain {chain} missing from the report")
            elif chains[chain]["clock"] != CHAIN_CLOCKS[chain]:
                failed.append(f"chain {chain} is on {chains[chain]['clock']}, expected {CHAIN_CLOCKS[chain]}")
            elif chains[chain]["length"] != len(chains[chain]["flops"]):
                failed.append(f"chain {chain} header length {chains[chain]['length']}, "
                              f"{len(chains[chain]['flops'])} flops listed")
        extra_chains = sorted(set(chains) - set(range(CHAIN_COUNT)))
        if extra_chains:
            failed.append(f"chains beyond {CHAIN_COUNT - 1} in the report: {extra_chains}")
        if any(chain not in chains or not chains[chain]["flops"] for chain in range(CHAIN_COUNT)):
            failed.append("a chain is missing or empty, so nothing was simulated")
            report += failed
            finish(1)

        start = time.monotonic()
        netlist = Netlist(netlist_copy)
        report.append(f"netlist read in {time.monotonic() - start:.1f} s: {len(netlist.instances)} cells, "
                      f"{len(netlist.scan_flops)} scan flops")

        listed = [flop for chain in range(CHAIN_COUNT) for flop in chains[chain]["flops"]]
        repeated = sorted(flop for flop, count in Counter(listed).items() if count > 1)
        if repeated:
            failed.append(f"flops listed more than once: {len(repeated)} ({' '.join(repeated[:5])})")
        missing = [flop for flop in listed if flop not in netlist.instances]
        if missing:
            failed.append(f"report instances not in the netlist: {len(missing)} ({' '.join(missing[:5])})")
        unchained = sorted(set(netlist.scan_flops) - set(listed))
        if unchained:
            failed.append(f"scan flops on no chain: {len(unchained)} ({' '.join(unchained[:5])})")
        if missing:
            report += failed
            finish(1)

        problems, parity = check_structure(netlist, {chain: chains[chain] for chain in range(CHAIN_COUNT)})
        for chain in range(CHAIN_COUNT):
            for problem in problems[chain][:5]:
                failed.append(f"chain {chain} netlist: {problem}")
            if len(problems[chain]) > 5:
                failed.append(f"chain {chain} netlist: {len(problems[chain]) - 5} more")
        if any(chain not in parity for chain in range(CHAIN_COUNT)):
            report += failed
            finish(1)

        # harness
        cycles = max(len(chains[chain]["flops"]) for chain in range(CHAIN_COUNT)) + args.extra
        window = min(args.window, args.extra)
        probes = {chain: len(chains[chain]["flops"]) // 2 for chain in range(CHAIN_COUNT)}
        patterns = {chain: prbs15(0x1ACE + 977 * chain, cycles) for chain in range(CHAIN_COUNT)}
        with open(out / "pattern.mem", "w") as file:
            for cycle in range(cycles):
                file.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
        cell_models.write_models(netlist.kit_cells, out / "cells.v", q_delay=args.q_delay)
        simulated = netlist_copy
        if args.shift_cone:
            simulated = out / "shift_cone.v"
            kept = netlist.write_shift_cone(simulated)
            report.append(f"simulated the fan-in of the scan flops' CLK, RESET_B, SCE and SCD pins: "
                          f"{kept} of {len(netlist.instances)} cells, D pins tied low")
        write_bench(out / "scan_shift_tb.sv", netlist, chains, cycles, window, probes)

        # whole netlist elaborates, even where the shift does not reach
        if args.shift_cone:
            if not shutil.which("iverilog"):
                raise Failure("iverilog not found")
            command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", "netlist.vvp", "-s", TOP,
                       "cells.v", *sram_models(netlist.macros), str(netlist_copy)]
            code, seconds = run(command, out / "elaborate.log", out, args.timeout)
            report.append(f"whole netlist elaborated in {seconds:.0f} s (icarus)")
            (out / "netlist.vvp").unlink(missing_ok=True)
            if code != 0:
                raise Failure(f"whole netlist does not elaborate ({code}), see {out / 'elaborate.log'}")

        # compile
        sources = ["cells.v", *sram_models(netlist.macros), str(simulated), "scan_shift_tb.sv"]
        if args.simulator == "icarus":
            compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                               *sources]
            run_command = ["vvp", "-n", "scan_shift.vvp"]
            jobs = "1 job"
        else:
            compile_command = [
                "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
                "-j", str(args.jobs), "--threads", "1", "--build-jobs", str(args.jobs),
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                "-Wno-TIMESCALEMOD", "-Wno-MODDUP",
                "--output-split", "20000", "--output-split-cfuncs", "2000",
                "-CFLAGS", "-O0", "--Mdir", "obj", "--top-module", "scan_shift_tb", "-o", "scan_shift",
                *sources,
            ]
            run_command = [str(out / "obj" / "scan_shift")]
            jobs = f"{args.jobs} jobs"
        if not shutil.which(compile_command[0]):
            raise Failure(f"{compile_command[0]} not found")
        code, seconds = run(compile_command, out / "compile.log", out, args.timeout)
        report.append(f"compile {seconds:.0f} s ({args.simulator}, {jobs})")
        if code != 0:
            tail = (out / "compile.log").read_text().splitlines()
            errors = [line for line in tail if "%Error" in line or "error" in line.lower()][:5]
            raise Failure(f"compile failed ({code}), see {out / 'compile.log'}: " + " | ".join(errors))

        # simulate
        code, seconds = run(run_command, out / "run.log", out, args.timeout)
        report.append(f"simulation {seconds:.0f} s, {cycles} shift cycles, every flop compared "
                      f"in the last {window}")
        if code != 0 or not (out / "shift.log").exists():
            raise Failure(f"simulation failed ({code}), see {out / 'run.log'}")
        samples, snapshots = read_log(out / "shift.log")

        # per chain
        report.append("")
        report.append(f"{'chain':>5} {'clock':>5} {'length':>6} {'inverting':>9} {'checked':>8} "
                      f"{'result':>6}  first mismatch")
        for chain in range(CHAIN_COUNT):
            entry = chains[chain]
            checked, first, delay = check_chain(chain, entry, parity[chain], patterns[chain], samples,
                                                snapshots, cycles, window, probes[chain])
            bad = first is not None or problems[chain]
            text = ""
            if first:
                text = f"cycle {first[0]}: {first[1]}"
                text += f", scan_out matches at delay {delay}" if delay else ", scan_out matches no delay"
            elif problems[chain]:
                text = "netlist trace disagrees with the report"
            report.append(f"{chain:>5} {entry['clock']:>5} {len(entry['flops']):>6} "
                          f"{parity[chain][1] & 1:>9} {checked:>8} {'FAIL' if bad else 'pass':>6}  {text}")
            if first:
                failed.append(f"chain {chain} simulation mismatch")
        report.append("")
    except Failure as error:
        failed.append(str(error))
    except (OSError, KeyError) as error:
        failed.append(f"{type(error).__name__}: {error}")

    report += failed
    finish(1 if failed else 0)


if __name__ == "__main__":
    main()

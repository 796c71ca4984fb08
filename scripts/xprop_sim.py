#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus: no control output may be unknown after reset,
nor while one clean DTU passes through a line."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TOP = "gfast_fec"
CLK_HALF_NS = 4.7175
PCLK_HALF_NS = 10.0
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]

# Values after reset. Data inputs take these too unless --data-x is given.
IDLE = {
    "scan_en": "1'b0", "test_mode": "1'b0", "scan_in": "'0",
    "fin_valid": "'0", "fin_start": "1'b0", "fin_data": "'0", "fin_line": "'0",
    "m_axis_tready": "1'b1",
    "psel": "1'b0", "penable": "1'b0", "pwrite": "1'b0", "paddr": "'0", "pwdata": "'0", "pstrb": "'0",
    "pprot": "'0",
}
DATA_INPUTS = {"scan_in", "fin_data", "fin_line", "paddr", "pwdata", "pstrb", "pprot"}
CLOCKS_AND_RESETS = {"clk", "pclk", "rst_n", "presetn"}

# The DTU after reset: line 0 at D = 1, N = 32, R = 4, SID 0, which START_SID 0 makes the next in order.
# Its record is the first of the line since reset, so every field it reads must have been written.
DTU_LINE = 0
DTU_N = 32
DTU_R = 4
DTU_PERIOD = 100
DTU_DINT_DELAY = 300
LATENCY = DTU_DINT_DELAY + 2 * DTU_N + 40
BEATS = -(-(DTU_N - DTU_R) // 4)

# Output rules by port, clock and qualifier. A port with a qualifier may be unknown only while
# the qualifier bit of its channel is a known 0. Every other port must be 0 or 1 throughout.
RULES = [
    ("pready", "pclk", None),
    ("pslverr", "pclk", None),
    ("prdata", "pclk", None),
    ("m_axis_tvalid", "clk", None),
    ("m_axis_tlast", "clk", None),
    ("m_axis_tkeep", "clk", None),
    ("m_axis_tuser", "clk", None),
    ("m_axis_tdata", "clk", ("m_axis_tvalid", 32)),
    ("ack_valid", "clk", None),
    ("ack_good", "clk", None),
    ("ack_sid_valid", "clk", None),
    ("ack_sid", "clk", ("ack_valid", 12)),
    ("scan_out", "clk", None),
]


class Failure(Exception):
    pass


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


def codeword(payload, check):
    """Systematic Reed-Solomon codeword over x^8+x^4+x^3+x^2+1, generator roots alpha^0 to alpha^(R-1)."""
    generator = [1]
    root = 1
    for _ in range(check):
        shifted = [0] + generator
        for j, coefficient in enumerate(generator):
            shifted[j] ^= gf_mul(coefficient, root)
        generator = shifted
        root = gf_mul(root, 2)
    remainder = [0] * check
    for byte in payload:
        feedback = byte ^ remainder[-1]
        remainder = [gf_mul(feedback, generator[0])] + [remainder[j - 1] ^ gf_mul(feedback, generator[j])
                                                         for j in range(1, check)]
    return list(payload) + remainder[::-1]


def dtu_pairs():
    payload = [(37 * i + 11) & 0xFF for i in range(DTU_N - DTU_R)]
    payload[0] = 0
    payload[1] &= 0xF0
    stream = codeword(payload, DTU_R)
    return [stream[i] | stream[i + 1] << 8 for i in range(0, len(stream), 2)]


def run(command, log, cwd, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.monotonic() - start


def read_ports(verilog):
    text = Path(verilog).read_text()
    module = re.search(rf"^module {TOP}\s*\(.*?^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"module {TOP} missing from {verilog}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                             module.group(0), re.M):
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        ports[match.group(4)] = (match.group(1), width)
    return ports


def convert(rtl_dir, out, timeout):
    """Icarus can't elaborate parts of the RTL, so Yosys writes it out as plain Verilog first."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    packages = [path for path in sources if path.name.endswith("_pkg.sv")]
    files = [str(path.resolve()) for path in packages + [path for path in sources if path not in packages]]
    if not files:
        raise Failure(f"no RTL in {rtl_dir}")
    script = [f"read_liberty -lib {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    script += [f"read_liberty -lib {kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]
    script += [
        f"read_slang --compat=vcs --ignore-assertions --keep-hierarchy --top {TOP} " + " ".join(files),
        f"hierarchy -check -top {TOP}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {out / 'rtl.v'}",
    ]
    (out / "convert.ys").write_text("\n".join(script) + "\n")
    code, seconds = run(["yosys", "-q", "-l", str(out / "convert.log"), "-s", str(out / "convert.ys")],
                        out / "convert.out", out, timeout)
    if code != 0:
        raise Failure(f"Yosys conversion failed ({code}), see {out / 'convert.log'}")
    if re.search(r"^\s*initial\b", (out / "rtl.v").read_text(), re.M):
        raise Failure("converted RTL has initial blocks, which would hide unknown values")
    return seconds


def write_bench(path, ports, data_x, x_cycles, idle_cycles, check_cycles):
    lines = ["// Generated by scripts/xprop_sim.py. Do not edit.", "", "`timescale 1ns/1ps", "", "module xprop_tb;", ""]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    for name in inputs:
        if name not in CLOCKS_AND_RESETS and name not in IDLE:
            raise Failure(f"input {name} has no idle value")
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    checked = {port for port, _, _ in RULES}
    unchecked = [name for name, (direction, _) in ports.items() if direction == "output" and name not in checked]
    if unchecked:
        raise Failure("outputs without a rule: " + " ".join(unchecked))

    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += ["", f"  {TOP} dut (", f"    {connections}", "  );", ""]
    lines += [
        "  initial clk = 1'b0;",
        "  initial pclk = 1'b0;",
        f"  always #{CLK_HALF_NS} clk = ~clk;",
        f"  always #{PCLK_HALF_NS} pclk = ~pclk;",
        "",
        "  logic checking = 1'b0;",
        "  integer clk_cycle = 0;",
        "  integer pclk_cycle = 0;",
        "  integer reports = 0;",
        "",
        *[f"  integer allowed_{port} = 0;" for port, _, qualifier in RULES if qualifier and port in ports],
        "",
        "  integer clk_edges = 0;",
        "  integer last_edge = -1;",
        "  integer acks = 0;",
        "  integer ack_edge = -1;",
        "  logic [2:0] ack_fields = 3'b0;",
        "  logic [11:0] ack_number = 0;",
        "  integer beats = 0;",
        "  logic last_beat = 1'b0;",
        "  integer apb_errors = 0;",
        "  always @(posedge clk) clk_edges++;",
        "",
        "  task automatic unknown(input string port, input string clock, input integer cycle, input string value);",
        "    reports++;",
        '    if (reports <= 200) $display("UNKNOWN %s %s %0d %0t %s", port, clock, cycle, $realtime, value);',
        "  endtask",
        "",
    ]

    # An APB write, repeated while the bridge refuses it after reset
    rest = {name: ("'x" if data_x and name in DATA_INPUTS else IDLE[name])
            for name in ("paddr", "pwdata", "pstrb", "pwrite", "psel", "penable", "fin_data", "fin_line",
                         "fin_valid", "fin_start")}
    lines += [
        "  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);",
        "    integer attempt;",
        "    integer waited;",
        "    logic done;",
        "    done = 1'b0;",
        "    for (attempt = 0; attempt < 40 && !done; attempt++) begin",
        "      @(negedge pclk);",
        "      paddr = address;",
        "      pwdata = data;",
        "      pstrb = 4'hF;",
        "      pwrite = 1'b1;",
        "      psel = 1'b1;",
        "      penable = 1'b0;",
        "      @(posedge pclk);",
        "      @(negedge pclk);",
        "      penable = 1'b1;",
        "      waited = 0;",
        "      do begin",
        "        @(posedge pclk);",
        "        waited++;",
        "      end while (pready !== 1'b1 && waited < 100);",
        "      done = pready === 1'b1 && pslverr === 1'b0;",
        "      @(negedge pclk);",
        *[f"      {name} = {rest[name]};" for name in ("psel", "penable", "pwrite", "paddr", "pwdata", "pstrb")],
        "    end",
        "    if (!done) apb_errors++;",
        "  endtask",
        "",
    ]

    # acknowledgment and beats, each seen before the clk edge that samples it
    lines += [
        "  always @(negedge clk) if (checking) begin",
        f"    if (ack_valid[{DTU_LINE}] === 1'b1) begin",
        "      acks++;",
        "      if (ack_edge < 0) begin",
        "        ack_edge = clk_edges + 1;",
        f"        ack_fields = {{ack_valid[{DTU_LINE}], ack_good[{DTU_LINE}], ack_sid_valid[{DTU_LINE}]}};",
        f"        ack_number = ack_sid[{12 * DTU_LINE + 11}:{12 * DTU_LINE}];",
        "      end",
        "    end",
        "    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin",
        "      beats++;",
        "      last_beat = m_axis_tlast;",
        "    end",
        "  end",
        "",
    ]

    # checks
    for clock in ("clk", "pclk"):
        lines += [f"  always @(negedge {clock}) if (checking) begin", f"    {clock}_cycle++;"]
        for port, port_clock, qualifier in RULES:
            if port_clock != clock or port not in ports:
                continue
            width = ports[port][1]
            if qualifier is None:
                lines.append(f'    if (^{port} === 1\'bx) unknown("{port}", "{clock}", {clock}_cycle, $sformatf("%b", {port}));')
                continue
            valid, field = qualifier
            for channel in range(width // field):
                bits = f"{port}[{channel * field + field - 1}:{channel * field}]"
                select = f"{valid}[{channel}]" if ports[valid][1] > 1 else valid
                lines.append(f"    if ({select} !== 1'b0 && ^{bits} === 1'bx) "
                             f'unknown("{bits}", "{clock}", {clock}_cycle, $sformatf("%b", {bits}));')
                lines.append(f"    else if (^{bits} === 1'bx) allowed_{port}++;")
        lines += ["  end", ""]

    # stimulus
    lines += ["  initial begin", "    rst_n = 1'b0;", "    presetn = 1'b0;"]
    lines += [f"    {name} = 'x;" for name in inputs if name not in CLOCKS_AND_RESETS]
    lines += [f"    repeat ({x_cycles}) @(posedge clk);", "", "    // idle values, resets still asserted"]
    for name in inputs:
        if name in CLOCKS_AND_RESETS or (data_x and name in DATA_INPUTS):
            continue
        lines.append(f"    {name} = {IDLE[name]};")
    lines += [
        f"    repeat ({idle_cycles}) @(posedge clk);",
        "",
        "    // release both resets, then watch the outputs",
        "    @(negedge clk) rst_n = 1'b1;",
        "    @(negedge pclk) presetn = 1'b1;",
        "    checking = 1'b1;",
        f"    repeat ({check_cycles}) @(posedge clk);",
        "",
        f"    // one clean DTU on line {DTU_LINE}, started once its configuration has settled",
        f"    apb_write(12'h{0x100 + 0x40 * DTU_LINE:03X}, 32'h{(1 << 16) | (DTU_R << 8) | DTU_N:08X});",
        f"    apb_write(12'h{0x104 + 0x40 * DTU_LINE:03X}, 32'd{DTU_PERIOD});",
        f"    apb_write(12'h{0x108 + 0x40 * DTU_LINE:03X}, 32'd{DTU_DINT_DELAY});",
        f"    apb_write(12'h004, 32'h{1 << DTU_LINE:X});",
        "    repeat (40) @(posedge clk);",
        *[line for index, pair in enumerate(dtu_pairs()) for line in (
            "    @(negedge clk);",
            f"    fin_line = 2'd{DTU_LINE};",
            "    fin_valid = 2'b11;",
            f"    fin_start = 1'b{int(index == 0)};",
            f"    fin_data = 16'h{pair:04X};")],
        "    last_edge = clk_edges + 1;",
        "    @(negedge clk);",
        *[f"    {name} = {rest[name]};" for name in ("fin_valid", "fin_start", "fin_data", "fin_line")],
        f"    repeat ({LATENCY + 200}) @(posedge clk);",
        '    $display("DTU last %0d acks %0d ack %0d fields %b sid %h beats %0d tlast %b apb %0d", last_edge, acks, '
        'ack_edge, ack_fields, ack_number, beats, last_beat, apb_errors);',
        *[f'    $display("ALLOWED {port} %0d", allowed_{port});' for port, _, qualifier in RULES
          if qualifier and port in ports],
        '    $display("DONE clk %0d pclk %0d unknown %0d", clk_cycle, pclk_cycle, reports);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--out", default="build/scansim/xprop", help="build folder for the harness and the report")
    parser.add_argument("--data-x", action="store_true",
                        help="leave data inputs unknown after reset while their valid or select is low")
    parser.add_argument("--x-cycles", type=int, default=8, help="clk cycles of reset with unknown inputs")
    parser.add_argument("--idle-cycles", type=int, default=8, help="clk cycles of reset with idle inputs")
    parser.add_argument("--cycles", type=int, default=600, help="clk cycles checked after reset before the DTU")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = [f"RTL {Path(args.rtl).resolve()}",
              f"inputs after reset: {'data unknown, controls idle' if args.data_x else 'idle'}"]
    failed = []
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if not shutil.which(tool):
                raise Failure(f"{tool} not found")
        seconds = convert(args.rtl, out, args.timeout)
        report.append(f"Yosys conversion (read_slang, proc, write_verilog) {seconds:.0f} s")

        ports = read_ports(out / "rtl.v")
        write_bench(out / "xprop_tb.sv", ports, args.data_x, args.x_cycles, args.idle_cycles, args.cycles)
        cell_models.write_models(["sg13g2_slgcp_1"], out / "cells.v")
        sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        models = [sram / f"{macro}.v" for macro in MACROS]
        models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", "xprop.vvp", "-s", "xprop_tb",
                   "xprop_tb.sv", "rtl.v", "cells.v", *map(str, models)]
        code, seconds = run(command, out / "compile.log", out, args.timeout)
        report.append(f"Icarus compile {seconds:.0f} s")
        if code != 0:
            raise Failure(f"Icarus compile failed ({code}), see {out / 'compile.log'}")

        code, seconds = run(["vvp", "-n", "xprop.vvp"], out / "run.log", out, args.timeout)
        report.append(f"simulation {seconds:.0f} s")
        log = (out / "run.log").read_text()
        done = re.search(r"^DONE clk (\d+) pclk (\d+) unknown (\d+)", log, re.M)
        if code != 0 or not done:
            raise Failure(f"simulation did not finish ({code}), see {out / 'run.log'}")
        report.append(f"checked {done.group(1)} clk and {done.group(2)} pclk falling edges after reset")
        step = re.search(r"^DTU last (-?\d+) acks (\d+) ack (-?\d+) fields (\S+) sid (\S+) beats (\d+) "
                         r"tlast (\S+) apb (\d+)", log, re.M)
        if not step:
            raise Failure(f"the DTU step did not report, see {out / 'run.log'}")
        last, acks, ack, fields, sid, beats, tlast, apb = step.groups()
        report.append(f"DTU on line {DTU_LINE} (D = 1, N = {DTU_N}, R = {DTU_R}, SID 0): last byte at edge {last}, "
                      f"{acks} acknowledgment(s), the first at edge {ack} (valid, good, SID valid {fields}, "
                      f"SID {sid} hex), {beats} beats, tlast {tlast}")
        if int(apb):
            failed.append(f"{apb} configuration writes ended with pslverr or no pready")
        if int(acks) != 1 or int(ack) - int(last) != LATENCY or fields != "111" or sid != "000":
            failed.append(f"the DTU was not acknowledged once, good and with SID 0, at last byte + {LATENCY}")
        if int(beats) != BEATS or tlast != "1":
            failed.append(f"the DTU's packet was not {BEATS} beats ending with tlast")

        events = {}
        for match in re.finditer(r"^UNKNOWN (\S+) (\S+) (\d+) (\S+) (\S+)", log, re.M):
            events.setdefault(match.group(1), []).append(match)
        report.append("")
        report.append(f"{'output':<24} {'clock':<5} {'rule':<72} {'result':<6} first unknown")
        for port, clock, qualifier in RULES:
            if port not in ports:
                failed.append(f"output {port} missing from the RTL")
                continue
            rule = "0 or 1 always" if qualifier is None else f"known while {qualifier[0]} is not 0"
            allowed = re.search(rf"^ALLOWED {port} (\d+)", log, re.M)
            if qualifier and allowed:
                rule += f" (unknown, valid low: {allowed.group(1)} channel cycles)"
            hits = [match for name, matches in events.items() if re.sub(r"\[.*", "", name) == port
                    for match in matches]
            first = ""
            if hits:
                first = f"{clock} cycle {hits[0].group(3)} ({hits[0].group(4)} ps): {hits[0].group(1)} = {hits[0].group(5)}"
                failed.append(f"{port} unknown after reset")
            report.append(f"{port:<24} {clock:<5} {rule:<72} {'FAIL' if hits else 'pass':<6} {first}")
        if int(done.group(3)) and not events:
            failed.append("unknown values reported but not parsed")
        report.append("")
    except Failure as error:
        failed.append(str(error))
    except (OSError, KeyError) as error:
        failed.append(f"{type(error).__name__}: {error}")

    report += failed
    report.append("RESULT " + ("FAIL" if failed else "PASS"))
    (out / "xprop.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report {out / 'xprop.rpt'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

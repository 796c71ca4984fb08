"""Stand-alone SDC of one mode and corner, with the clock arrivals as numbers."""

# The project's SDC counts every port budget from the mean register clock
# arrival (at_mean_arrival, from the sign-off install). Here that arrival is
# read from the sign-off run's report and written out as a number, so the SDC
# sources nothing:
#   set_input_delay  {*}$core -max 3.8   ->  -clock clk -max [expr {3.8 + $clk_arrival}]
#   set_output_delay {*}$core -max 4.7   ->  -clock clk -max [expr {4.7 - $clk_arrival}]
# Exit status: 0 written, 2 an input is missing or a line cannot be rewritten.

import argparse
import hashlib
import json
import os
import re
import sys


class RewriteError(Exception):
    pass


def commands(text):
    """The SDC's commands with their comments and blank lines, each a list of source lines."""
    pending = []
    depth = 0
    for line in text.splitlines():
        pending.append(line)
        if not pending[0].lstrip().startswith("#"):
            depth += line.count("[") + line.count("{") - line.count("]") - line.count("}")
        if depth < 0:
            raise RewriteError(f"unbalanced brackets at: {line}")
        if depth == 0:
            yield pending
            pending = []
    if pending:
        raise RewriteError(f"unterminated command: {pending[0]}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def arrivals(report, mode, corner, odb):
    """{clock: ns} of the sign-off run, after checking that it judged this database."""
    with open(report) as file:
        data = json.load(file)
    digest = sha256(odb)
    judged = {path for path, value in data.get("inputs", {}).items() if path.endswith(".odb") and value == digest}
    if not judged:
        raise RewriteError(f"{report} judged another database than {odb}")
    found = {}
    pattern = re.compile(rf"^clock_arrival_(\w+?)_{re.escape(mode)}_({re.escape(corner)}\w*)_ns$")
    names = set()
    for name, value in data.get("figures", {}).items():
        match = pattern.match(name)
        if match:
            found[match.group(1)] = float(value)
            names.add(match.group(2))
    if len(names) != 1:
        raise RewriteError(f"{report} has {'no' if not names else 'several'} {corner} corner for mode {mode}"
                           f"{'' if not names else ': ' + ', '.join(sorted(names))}")
    return found, names.pop(), digest


def rewrite(lines, variables, clock_arrival, drop_driving_cell):
    text = "\n".join(lines)
    head = text.lstrip()
    if not head or head.startswith("#"):
        return lines
    word = head.split()[0]
    if word == "source":
        if "/opt/signoff/" in text:
            return []
        raise RewriteError(f"the SDC sources another file: {head}")
    match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", head)
    if match:
        clock = match.group(2)
        if clock not in clock_arrival:
            raise RewriteError(f"the sign-off report gives no arrival for clock {clock}")
        variables[match.group(1)] = clock
        return []
    if "at_mean_arrival" in text or "mean_clock_arrival" in text:
        raise RewriteError(f"cannot rewrite: {head}")
    if word == "set_driving_cell" and drop_driving_cell:
        return []
    if word in ("set_input_delay", "set_output_delay"):
        reference = re.search(r"\{\*\}\$(\w+)", text)
        if reference is None:
            return lines
        variable = reference.group(1)
        if variable not in variables:
            raise RewriteError(f"${variable} is not a clock arrival: {head}")
        clock = variables[variable]
        sign = "+" if word == "set_input_delay" else "-"
        text = text.replace(reference.group(0), f"-clock {clock}", 1)

        def shifted(value):
            number = value.group(2)
            try:
                float(number)
            except ValueError:
                raise RewriteError(f"delay {number} is not a number: {head}")
            return f"{value.group(1)} [expr {{{number} {sign} ${clock}_arrival}}]"

        text, count = re.subn(r"(-max|-min)\s+(\S+)", shifted, text)
        if count != 1:
            raise RewriteError(f"expected one -max or -min: {head}")
        return text.split("\n")
    if any(name in variables for name in re.findall(r"\$(\w+)", text)):
        raise RewriteError(f"a clock arrival is used outside an I/O delay: {head}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="slow, typ or fast")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--odb", required=True, help="the database that the run judged")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the header")
    parser.add_argument("--no-driving-cell", action="store_true", help="leave set_driving_cell out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in (args.sdc, args.report, args.odb):
            if not os.path.isfile(path):
                raise RewriteError(f"cannot read {path}")
        clock_arrival, corner, digest = arrivals(args.report, args.mode, args.corner, args.odb)
        with open(args.sdc) as file:
            source = file.read()
        variables = {}
        body = []
        for lines in commands(source):
            body += rewrite(lines, variables, clock_arrival, args.no_driving_cell)
        if not variables:
            raise RewriteError(f"{args.sdc} takes no clock arrival from at_mean_arrival")
        run = f"run {args.run}" if args.run else "the sign-off run"
        header = [
            body[0] if body and body[0].startswith("#") else f"# {args.mode}",
            f"# Stand-alone form of {os.path.basename(args.sdc)} at {corner}, written by scripts/handoff_sdc.py.",
            f"# Port budgets count from the mean register clock arrival of {run} on",
            f"# final.odb {digest[:12]}, midway between early and late, in ns.",
        ]
        if args.no_driving_cell:
            header.append("# No driving cells: for write_timing_model only.")
        header.append("")
        header += [f"set {clock}_arrival {clock_arrival[clock]:.3f}" for clock in sorted(set(variables.values()))]
        lines = header + body[1:] if body and body[0].startswith("#") else header + body
        folder = os.path.dirname(args.out)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    except (RewriteError, OSError, json.JSONDecodeError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()

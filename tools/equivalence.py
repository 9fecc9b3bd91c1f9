#!/usr/bin/env python3
"""Proves a gate netlist equal to its RTL with eqcheck, and passes only on its exit code 0."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_outputs(text, top, ports):
    # The named outputs become plain wires of the top module, so that the netlist matches a reference
    # written without them.
    found = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, flags=re.M)
    if not found:
        sys.exit(f"equivalence: no module {top} in the netlist")
    start = found.start()
    header_end = text.index(";", start)
    header = text[start:header_end]
    end = text.index("endmodule", header_end)
    body = text[header_end:end]
    for port in ports:
        header = re.sub(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", header, count=1)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)};",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no output {port} in module {top}")
    return text[:start] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="3600")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    reference = [os.environ.get("GATESYN", "gatesyn"), "ref", "--top", args.top, "--ignore-assertions",
                 "-o", os.path.join(inputs, "ref.v")]
    for lib in args.lib:
        reference += ["--lib", lib]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + args.rtl, check=True)

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_outputs(netlist, args.top, args.remove_port))

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["'in/stages'"]
    libraries = ", ".join(f"'{os.path.abspath(lib)}'" for lib in args.lib)
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(name) for name in args.clock)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if hints:
        lines.append(f"hints: [{', '.join(hints)}]")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    result = subprocess.run([os.environ.get("EQCHECK", "eqcheck"), "--config", "job.yaml"], cwd=work)
    verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
    print(f"equivalence of {args.netlist} with the RTL of {args.top}: {verdict}")
    if result.returncode != 0:
        sys.exit(1)
    with open(os.path.join(work, "verdict.txt"), "w") as handle:
        handle.write(verdict + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

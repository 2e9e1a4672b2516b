#!/usr/bin/env python3
"""Equivalence of the synthesized netlist with the RTL by eqcheck, the top with its units boxed and then each unit."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="real folder of the jobs; inputs lie in its in/")
parser.add_argument("--top", required=True)
parser.add_argument("--top-netlist", required=True, help="the netlist with boxed units, in in/")
parser.add_argument("--netlist", required=True, help="the whole netlist, in in/")
parser.add_argument("--units", required=True, help="netlist module and RTL module, one pair a line")
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, for every job whose module has the input")
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=300)
parser.add_argument("--gatesyn", default="gatesyn")
parser.add_argument("--eqcheck", default="eqcheck")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

work = pathlib.Path(args.work)
inputs = work / "in"
pairs = [line.split("\t") for line in (work / args.units).read_text().splitlines() if line]
units = sorted({rtl for _, rtl in pairs})
constants = dict(pair.split("=") for pair in args.constant)


def reference(module, boxes=(), removed=()):
    command = [args.gatesyn, "ref", "--top", module]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in boxes:
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    command += ["--findings", f"in/{module}.findings", "-o", f"in/{module}.ref.v"] + args.rtl
    with open(work / f"{module}.ref.log", "w") as log:
        if subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv units: no reference of {module}, see {work}/{module}.ref.log")
    text = (inputs / f"{module}.ref.v").read_text()
    body = re.search(rf"^module\s+\\?{re.escape(module)}\b.*?^endmodule", text, re.S | re.M).group(0)
    ports = re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s+)?\\?(\S+)\s*;", body, re.M)
    kinds = {line.split()[0] for line in (inputs / f"{module}.findings").read_text().splitlines() if line.strip()}
    return ports, kinds


def job(name, golden, candidate, netlist, ports, kinds):
    # The inputs with clk in their name are the clocks, which holds for every module of this RTL
    clocks = [port for port in ports if "clk" in port]
    held = {port: value for port, value in constants.items() if port in ports}
    lines = [
        "input_paths:",
        f"  - ['in/{golden}.ref.v', 'in/{golden}.ref.v.boxes']",
        f"  - ['in/{netlist}', 'in/{golden}.ref.v.boxes']",
        f"verilog_design1_top: '{golden}'",
        f"verilog_design2_top: '{candidate}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in args.lib)}]",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
        "clock_gates: as_enables",
        "control_rule: off",
    ]
    if held:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}")
    # Where the RTL leaves a value open (a read past the end of an array), no netlist can match every value of
    # the x, so such a unit is proved with the x as a don't care, which eqcheck takes only with free registers.
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        lines += ["mode: strict", "registers: free", "golden_x: dont_care"]
    else:
        lines += ["registers: paired", "golden_x: free"]
    lines += [f"threads: {args.threads}", f"budget_wall_s: {args.budget}", f"report_json: {name}.json", f"log_file: {name}.log"]
    (work / f"{name}.yaml").write_text("\n".join(lines) + "\n")

    start = time.monotonic()
    with open(work / f"{name}.run", "w") as log:
        status = subprocess.run([args.eqcheck, "--config", f"{name}.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    verdict = [line for line in (work / f"{name}.run").read_text().splitlines() if "Verdict:" in line]
    verdict = verdict[-1].split("Verdict: ", 1)[1] if verdict else "no verdict"
    print(f"{name:28} {status}  {seconds:6.1f} s  {verdict[:150]}", flush=True)
    return status


# Top with the units as boxes
ports, kinds = reference(args.top, boxes=units, removed=args.remove_port)
statuses = [job("top", args.top, args.top, args.top_netlist, ports, kinds)]

# Units, one job for each module that synthesis built
for unit in units:
    ports, kinds = reference(unit)
    for netlist_module in sorted(module for module, rtl in pairs if rtl == unit):
        name = netlist_module.replace("$", "_")
        statuses.append(job(name, unit, netlist_module, args.netlist, ports, kinds))

proved = statuses.count(0)
print(f"equiv units: {proved} of {len(statuses)} jobs proved")
if proved == len(statuses):
    sys.exit(0)
sys.exit(2 if set(statuses) <= {0, 2} else 1)

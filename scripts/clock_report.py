#!/usr/bin/env python3
"""Clock report of the routed pastel_ppf: insertion and skew by region, domain skew, rx_clk and the gated share.

Each mode and corner is timed in its own session of the place-and-route tool, given by --tool, which runs
scripts/clock_report.tcl on the routed database with extracted parasitics. Arrivals are the latest ones (late
derate included) at register and macro clock pins. A region's skew is the spread of its arrivals, and the
domain's skew that of all core_clk sinks. Insertion is judged in the functional mode, where the SoC balances the
clock, and skew in both modes. The report is written to --out, and the exit code is 1 if any target is missed.
"""

import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys

TARGETS = {
    "insertion_ns": 4.5,
    "domain_skew_ns": 0.6,
    "region_skew_ns": 0.5,
    "rx_insertion_ns": 3.5,
    "rx_skew_ns": 0.6,
    "gated_share_pct": 85.0,
}
REGIONS = ["ingress", "commit", "packer", "ungated"]

parser = argparse.ArgumentParser()
parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the place-and-route tool, "
                    "ending in its option for the log file")
parser.add_argument("--database", required=True)
parser.add_argument("--work", required=True, help="folder for the sessions' logs, figures and the SPEF")
parser.add_argument("--func-sdc", required=True)
parser.add_argument("--shift-sdc", required=True)
parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY, slowest first")
parser.add_argument("--out", required=True)
parser.add_argument("--figures", help="read the sessions' figures from this folder instead of running them")
parser.add_argument("--spef", action="append", default=[], help="NAME=SPEF: the parasitics of a corner, read in "
                    "place of the place-and-route tool's own extraction")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
corners = [item.split("=", 1) for item in args.corner]
modes = {"func": args.func_sdc, "shift": args.shift_sdc}
source = pathlib.Path(args.figures) if args.figures else work

# A corner's parasitics are read from --spef where given. Otherwise the first session of each corner extracts the
# routed wires with that corner's rules and the other reads them, so an extraction of an earlier layout goes.
spefs = dict(item.split("=", 1) for item in args.spef)
for corner, path in spefs.items():
    if corner not in dict(corners):
        sys.exit(f"clock report: --spef names the corner {corner}, which no --corner gives")
    if not args.figures and not pathlib.Path(path).is_file():
        sys.exit(f"clock report: the parasitics {path} of {corner} are missing")
if not args.figures:
    for old in work.glob("routed*.spef"):
        old.unlink()

results = {}
for mode, sdc in modes.items():
    for corner, liberty in corners:
        out = source / f"{mode}_{corner}.json"
        spef = pathlib.Path(spefs[corner]) if corner in spefs else work / f"routed_{corner}.spef"
        if not args.figures:
            environment = dict(os.environ, MODE=mode, CORNER=corner, LIBERTY=liberty, SDC=sdc,
                               DATABASE=args.database, SPEF=str(spef), OUT=str(out))
            log = work / f"{mode}_{corner}.log"
            command = shlex.split(args.tool) + [str(log), "scripts/clock_report.tcl"]
            finished = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            if finished.returncode != 0 or not out.is_file():
                sys.exit(f"clock report: the session for {mode} at {corner} failed, see {log}")
        results[(mode, corner)] = json.loads(out.read_text())

misses = []
lines = []


def check(value, limit, what, where, low=False):
    failed = value < limit if low else value > limit
    if failed:
        misses.append(f"{where}: {what} {value:.3f} against {'at least' if low else 'at most'} {limit}")
    return "MISS" if failed else "ok"


first = results[(next(iter(modes)), corners[0][0])]
flops = {name: first[name]["flops"] for name in REGIONS}
gated = 100.0 * sum(flops[name] for name in REGIONS[:3]) / sum(flops.values())
lines.append("Clock report of the routed design")
lines.append("")
lines.append(f"core_clk flip-flops: {', '.join(f'{name} {flops[name]}' for name in REGIONS)}")
lines.append(f"behind the regional gates: {gated:.1f}% "
             f"({check(gated, TARGETS['gated_share_pct'], 'gated share %', 'structure', low=True)}, "
             f"target at least {TARGETS['gated_share_pct']:.0f}%)")
lines.append("")
header = f"{'mode':6} {'corner':8} {'group':8} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7} {'slew':>7}  verdict"
for (mode, corner), figures in results.items():
    lines.append(header)
    where = f"{mode} {corner}"
    core = [figures[name] for name in REGIONS]
    for name in REGIONS + ["rx", "hclk"]:
        group = figures[name]
        skew = group["latest_ns"] - group["earliest_ns"]
        verdicts = []
        if name in REGIONS:
            verdicts.append(check(skew, TARGETS["region_skew_ns"], f"{name} skew", where))
            if mode == "func":
                verdicts.append(check(group["latest_ns"], TARGETS["insertion_ns"], f"{name} insertion", where))
        elif name == "rx":
            verdicts.append(check(skew, TARGETS["rx_skew_ns"], "rx_clk skew", where))
            if mode == "func":
                verdicts.append(check(group["latest_ns"], TARGETS["rx_insertion_ns"], "rx_clk insertion", where))
        verdict = "MISS" if "MISS" in verdicts else "ok" if verdicts else "-"
        lines.append(f"{mode:6} {corner:8} {name:8} {group['flops'] + group['macros']:6d} {group['earliest_ns']:9.3f} "
                     f"{group['latest_ns']:9.3f} {skew:7.3f} {group['slew_ns']:7.3f}  {verdict}")
    earliest = min(group["earliest_ns"] for group in core)
    latest = max(group["latest_ns"] for group in core)
    domain = check(latest - earliest, TARGETS["domain_skew_ns"], "core_clk domain skew", where)
    lines.append(f"{mode:6} {corner:8} {'domain':8} {'':6} {earliest:9.3f} {latest:9.3f} {latest - earliest:7.3f} "
                 f"{'':7}  {domain}")
    lines.append("")

lines.append("Times in ns from the clock pin (scan_clk in shift). Targets: core_clk insertion at most "
             f"{TARGETS['insertion_ns']} ns and rx_clk at most {TARGETS['rx_insertion_ns']} ns in func; skew at most "
             f"{TARGETS['region_skew_ns']} ns in a region, {TARGETS['domain_skew_ns']} ns across core_clk and "
             f"{TARGETS['rx_skew_ns']} ns on rx_clk.")
lines.append("")
lines.append(f"{len(misses)} targets missed" if misses else "every target met")
lines.extend(f"  {miss}" for miss in misses)
text = "\n".join(lines) + "\n"
pathlib.Path(args.out).write_text(text)
print(text, end="")
sys.exit(1 if misses else 0)

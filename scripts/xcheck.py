#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import netlist_sim as sim

NAME = "xcheck"
RESET_NS = 400.0
RUN_NS = 2000.0

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesised netlist, used when Icarus cannot elaborate the RTL")
parser.add_argument("--build", required=True)
parser.add_argument("--source", choices=["auto", "rtl", "netlist"], default="auto")
parser.add_argument("--plusargs", help="file of extra plusargs for the testbench")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

models = sim.cell_models(NAME, args.build)
bench = os.path.join(sim.ROOT, "scripts/xcheck_tb.v")
image = os.path.join(args.build, "xcheck.vvp")
extra = []
if args.plusargs:
    sim.need_file(NAME, args.plusargs, "plusargs file")
    with open(args.plusargs) as lines:
        extra = [word for line in lines if not line.lstrip().startswith("#") for word in line.split()]

subject = None
if args.source in ("auto", "rtl"):
    with open(os.path.join(sim.ROOT, "design.json")) as design:
        rtl = [os.path.join(sim.ROOT, path) for path in json.load(design)["files"]]
    for path in rtl:
        sim.need_file(NAME, path, "RTL file")
    log = os.path.join(args.build, "xcheck_rtl_compile.log")
    if sim.compile_sources(NAME, models + rtl + [bench], "xcheck_tb", image, log, args.timeout) == 0:
        subject = "RTL"
    else:
        with open(log) as output:
            errors = [line.strip() for line in output if ": error:" in line]
        print(f"{NAME}: Icarus does not elaborate the RTL ({len(errors)} errors, see {log}):")
        places = {}
        for line in errors:
            place, message = line.split(": error: ", 1)
            places.setdefault(os.path.relpath(place, sim.ROOT), message)
        for place, message in places.items():
            print(f"  {place}: {message}")
        if args.source == "rtl":
            sim.cannot_run(NAME, "the RTL was asked for")

if subject is None:
    sim.need_file(NAME, args.netlist, "synthesised netlist")
    ports = sim.scan_width(NAME, args.netlist)
    log = os.path.join(args.build, "xcheck_netlist_compile.log")
    status = sim.compile_sources(NAME, models + [args.netlist, bench], "xcheck_tb", image, log, args.timeout,
                                 [f"-Pxcheck_tb.CHAINS={ports}"])
    if status != 0:
        sim.cannot_run(NAME, f"iverilog failed on the netlist, see {log}")
    subject = f"netlist {args.netlist}"
    print(f"{NAME}: running on the synthesised netlist with cell models instead")

text = sim.simulate(NAME, image, [f"+reset_ns={RESET_NS}", f"+run_ns={RUN_NS}"] + extra,
                    os.path.join(args.build, "xcheck_sim.log"), args.timeout)
summary = re.search(r"XCHECK samples (\d+) unknown (\d+) reads (\d+) failed reads (\d+)", text)
if not summary:
    sim.cannot_run(NAME, "no summary in the simulation log")
samples, unknown, reads, failed_reads = (int(value) for value in summary.groups())

first_unknown = {}
for line in text.splitlines():
    found = re.match(r"XCHECK unknown (\S+) at (\S+) ns", line)
    if found:
        first_unknown.setdefault(found.group(1), []).append(found.group(2))
    elif line.startswith("XCHECK") and not line.startswith("XCHECK samples"):
        print(f"  {line[7:]}")
for signal, times in first_unknown.items():
    print(f"  {signal}: x or z in {len(times)} samples, first at {times[0]} ns")
print(f"subject {subject}{', plusargs ' + ' '.join(extra) if extra else ''}")
print(f"resets low for {RESET_NS:.0f} ns, then {RUN_NS:.0f} ns checked: {samples} samples, {unknown} x or z, "
      f"{reads} reads, {failed_reads} unfinished")
bad = unknown + failed_reads
print(f"{NAME}: {samples - unknown} passed, {bad} failed")
if bad:
    print(f"{NAME}: FAIL")
    sys.exit(sim.MISMATCH)
print(f"{NAME}: PASS")

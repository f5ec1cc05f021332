#!/usr/bin/env python3
import argparse
import os
import sys

import netlist_sim as sim

NAME = "scan_flush"
BODY = "0011"
BODY_BITS = 128


def header(chain):
    # a run of four ones never occurs in the body, so the marker fixes the alignment
    return "11110" + format(chain, "05b") + "00"


def stream(chain, length):
    marker = header(chain)
    return "".join(marker[index] if index < len(marker) else BODY[(index - len(marker)) % 4]
                   for index in range(length))


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

sim.need_file(NAME, args.netlist, "netlist")
chains = sim.read_chains(NAME, args.chains)
ports = sim.scan_width(NAME, args.netlist)
models = sim.cell_models(NAME, args.build)

problems = []
if sorted(chains) != list(range(ports)):
    problems.append(f"chain file lists chains {sorted(chains)}, the netlist has {ports} scan ports")
longest = max(len(chain["flops"]) for chain in chains.values())
pattern_bits = len(header(0)) + BODY_BITS
cycles = longest + pattern_bits - 1

# stimulus, one row a shift cycle, scan_in[ports-1] first
streams = {index: stream(index, cycles) for index in range(ports)}
stimulus = os.path.join(args.build, "scan_flush_stimulus.txt")
with open(stimulus, "w") as rows:
    for cycle in range(cycles):
        rows.write("".join(streams[index][cycle] for index in reversed(range(ports))) + "\n")

image = os.path.join(args.build, "scan_flush.vvp")
sources = models + [args.netlist, os.path.join(sim.ROOT, "scripts/scan_flush_tb.v")]
status = sim.compile_sources(NAME, sources, "scan_flush_tb", image, os.path.join(args.build, "scan_flush_compile.log"),
                             args.timeout, [f"-Pscan_flush_tb.CHAINS={ports}"])
if status != 0:
    sim.cannot_run(NAME, f"iverilog failed, see {args.build}/scan_flush_compile.log")

response = os.path.join(args.build, "scan_flush_response.txt")
sim.simulate(NAME, image, [f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"],
             os.path.join(args.build, "scan_flush_sim.log"), args.timeout)
with open(response) as rows:
    samples = [row.strip() for row in rows if row.strip()]
if len(samples) != cycles or any(len(row) != ports for row in samples):
    sim.cannot_run(NAME, f"{response} holds {len(samples)} rows, {cycles} were expected")

# out[e] is scan_out after shift edge e, and must equal stream bit e - length
print(f"{'chain':>5} {'domain':<6} {'flops':>5} {'observed':>8} {'compared':>8} {'errors':>6}  first error")
passed = failed = 0
for index in range(ports):
    observed = "".join(row[ports - 1 - index] for row in samples)
    expected = streams[index]
    chain = chains.get(index, {"domain": "-", "flops": []})
    length = len(chain["flops"])
    found = observed.find(header(index))
    observed_length = found + 1 if found >= 0 else None
    seen = observed_length if observed_length else "none"
    if not observed_length:
        # name the chain whose marker arrived here instead
        for other in range(ports):
            position = observed.find(header(other))
            if position >= 0:
                seen = f"{position + 1} of chain {other}"
                break

    errors = []
    if length > 0:
        for edge in range(length, cycles + 1):
            if observed[edge - 1] != expected[edge - length]:
                errors.append(edge)
    compared = cycles - length + 1 if length > 0 else 0
    good = length > 0 and not errors and observed_length == length
    passed += good
    failed += not good
    first = ""
    if errors:
        edge = errors[0]
        first = f"edge {edge}: got {observed[edge - 1]}, expected {expected[edge - length]}"
    print(f"{index:>5} {chain['domain']:<6} {length:>5} {seen:>8} "
          f"{compared:>8} {len(errors):>6}  {first}")
    if not good:
        problems.append(f"chain {index}: {length} flops in the chain file, observed length {seen}, "
                        f"{len(errors)} of {compared} bits wrong")

total = sum(len(chain["flops"]) for chain in chains.values())
print(f"{len(chains)} chains, {total} flops, {cycles} shift cycles at 40 ns, netlist {args.netlist}")
for problem in problems:
    print(f"  {problem}")
print(f"{NAME}: {passed} passed, {failed} failed")
if problems:
    print(f"{NAME}: FAIL")
    sys.exit(sim.MISMATCH)
print(f"{NAME}: PASS")

#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist_sim as sim

NAME = "occ_sim"
PERIODS = {"seq": 12.0, "adc": 10.0}
MUXES = {"seq": "u_seq_occ/u_mux/", "adc": "u_adc_occ/u_mux/", "apb": "u_apb_clock_mux/"}
TOLERANCE = 0.001
BUFFER = re.compile(r"__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(clkinv|clkinvlp|inv)_\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--captures", type=int, default=6)
parser.add_argument("--shift", type=int, default=12)
parser.add_argument("--capture-ns", type=float, default=240.0)
parser.add_argument("--sinks", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

chains = sim.read_chains(NAME, args.chains)
instances = sim.read_instances(NAME, args.netlist)
ports = sim.scan_width(NAME, args.netlist)
models = sim.cell_models(NAME, args.build)

# clock roots at the OCC and APB muxes
roots = {}
for domain, prefix in MUXES.items():
    found = [(name, pins) for name, (cell, pins) in instances.items()
             if name == prefix + "u_out" and "__nand2_" in cell and "Y" in pins]
    if len(found) != 1:
        sim.cannot_run(NAME, f"expected one clock mux output {prefix}u_out, found {len(found)}")
    roots[domain] = found[0]

drivers = {}
for name, (cell, pins) in instances.items():
    if BUFFER.search(cell) and "X" in pins:
        drivers[pins["X"]] = (pins.get("A"), False)
    elif INVERTER.search(cell) and "Y" in pins:
        drivers[pins["Y"]] = (pins.get("A"), True)


def on_tree(net, root):
    inverted = False
    for _ in range(64):
        if net == root:
            return not inverted
        if net not in drivers:
            return False
        net, flip = drivers[net]
        inverted ^= flip
    return False


# sinks: flops reached from the mux through buffers only, near both ends of every chain
probes = []
for domain, (mux, pins) in roots.items():
    probes.append((domain, f"{mux}.Y", mux, "Y"))
    for index in sorted(chains):
        if chains[index]["domain"] != domain:
            continue
        flops = chains[index]["flops"]
        picked = []
        for order in (flops, list(reversed(flops))):
            for flop in order:
                if flop not in instances:
                    sim.cannot_run(NAME, f"chain flop {flop} is not in {args.netlist}")
                clock = instances[flop][1].get("CLK")
                if clock and on_tree(clock, pins["Y"]) and flop not in picked:
                    picked.append(flop)
                    break
        if not picked:
            print(f"{NAME}: chain {index} has no flop clocked straight from {MUXES[domain]}")
        for flop in picked[:args.sinks]:
            probes.append((domain, f"{flop}.CLK", flop, "CLK"))
for domain in MUXES:
    if sum(1 for probe in probes if probe[0] == domain) < 2:
        sim.cannot_run(NAME, f"no flop of domain {domain} is clocked straight from its mux")

include = os.path.join(args.build, "occ_probes.vh")
with open(include, "w") as vh:
    vh.write(f"wire [{len(probes) - 1}:0] probe;\n")
    for number, (domain, label, instance, pin) in enumerate(probes):
        vh.write(f"assign probe[{number}] = dut.{sim.escape(instance)}.{pin};\n")
        vh.write(f"always @(probe[{number}]) $fwrite(events, \"%0.3f {number} %b\\n\", $realtime, probe[{number}]);\n")

image = os.path.join(args.build, "occ_sim.vvp")
sources = models + [args.netlist, os.path.join(sim.ROOT, "scripts/occ_sim_tb.v")]
status = sim.compile_sources(NAME, sources, "occ_sim_tb", image, os.path.join(args.build, "occ_sim_compile.log"),
                             args.timeout, [f"-I{args.build}", f"-Pocc_sim_tb.CHAINS={ports}"])
if status != 0:
    sim.cannot_run(NAME, f"iverilog failed, see {args.build}/occ_sim_compile.log")

events_file = os.path.join(args.build, "occ_sim_events.txt")
sim.simulate(NAME, image, [f"+seq_period={PERIODS['seq']}", f"+adc_period={PERIODS['adc']}",
                           f"+captures={args.captures}", f"+shift={args.shift}", f"+capture_ns={args.capture_ns}",
                           f"+events={events_file}"],
             os.path.join(args.build, "occ_sim_sim.log"), args.timeout)

changes = {}
with open(events_file) as rows:
    for row in rows:
        time, signal, value = row.split()
        changes.setdefault(signal, []).append((float(time), value))
scan_en = changes.get("scan_en", [])
windows = [(scan_en[index][0], scan_en[index + 1][0]) for index in range(len(scan_en) - 1)
           if scan_en[index][1] == "0" and scan_en[index + 1][1] == "1"]
end = max(time for series in changes.values() for time, value in series)
if len(windows) != args.captures:
    sim.cannot_run(NAME, f"{len(windows)} capture windows were simulated, {args.captures} were asked for")


# high pulses whose rise lies in (start, stop]
def pulses(series, start, stop):
    found = []
    rise = None
    for time, value in series:
        if value == "1" and rise is None:
            rise = time
        elif value != "1" and rise is not None:
            if start < rise <= stop:
                found.append((rise, time))
            rise = None
    if rise is not None and start < rise <= stop:
        found.append((rise, end))
    return found


def near(first, second):
    return abs(first - second) <= TOLERANCE


problems = []
rows = []
for number, (domain, label, instance, pin) in enumerate(probes):
    series = changes.get(str(number), [])
    unknown = [time for time, value in series if value not in "01" and time > 0.0]
    if unknown:
        problems.append((label, f"x or z at {unknown[0]:.3f} ns"))

    for capture, (start, stop) in enumerate(windows):
        found = pulses(series, start, stop)
        if domain == "apb":
            if found:
                problems.append((label, f"{len(found)} pulses in capture {capture}, expected none"))
            continue
        period = PERIODS[domain]
        errors = []
        if len(found) != 2:
            errors.append(f"{len(found)} rising edges")
        if len(found) >= 2 and not near(found[1][0] - found[0][0], period):
            errors.append(f"edges {found[1][0] - found[0][0]:.3f} ns apart")
        for rise, fall in found:
            if not near(fall - rise, period / 2):
                errors.append(f"pulse of {fall - rise:.3f} ns at {rise:.3f} ns")
        if errors:
            problems.append((label, f"capture {capture}: " + ", ".join(errors)))
        if pin == "Y":
            latency = (found[0][0] - start) / period if found else float("nan")
            spacing = found[1][0] - found[0][0] if len(found) >= 2 else float("nan")
            rows.append((domain, capture, len(found), latency, spacing,
                         min((fall - rise for rise, fall in found), default=float("nan"))))

    # shift: the sink follows test_clk and nothing else
    bounds = [0.0] + [edge for window in windows for edge in window] + [end]
    for shift in range(0, len(bounds), 2):
        start, stop = bounds[shift], bounds[shift + 1]
        found = pulses(series, start, stop)
        expected = pulses(changes.get("test_clk", []), start, stop)
        wrong = [pulse for pulse in found if not any(near(pulse[0], rise) and near(pulse[1], fall)
                                                     for rise, fall in expected)]
        if wrong or len(found) != len(expected):
            problems.append((label, f"shift {shift // 2}: {len(found)} pulses, test_clk has {len(expected)}"
                            + (f", first differing pulse {wrong[0][0]:.3f} to {wrong[0][1]:.3f} ns" if wrong else "")))

print(f"{'domain':<6} {'capture':>7} {'edges':>5} {'first edge (cycles after scan_en fall)':>38} "
      f"{'spacing ns':>10} {'high ns':>7}")
for domain, capture, edges, latency, spacing, high in rows:
    print(f"{domain:<6} {capture:>7} {edges:>5} {latency:>38.2f} {spacing:>10.3f} {high:>7.3f}")
sinks = {domain: sum(1 for probe in probes if probe[0] == domain and probe[3] == "CLK") for domain in MUXES}
print(f"{args.captures} captures of {args.capture_ns:.0f} ns, {args.shift} shift cycles between them; sinks checked: "
      + ", ".join(f"{domain} mux and {count} flops" for domain, count in sinks.items()))
print(f"netlist {args.netlist}")
by_sink = {}
for label, message in problems:
    by_sink.setdefault(label, []).append(message)
for label, messages in by_sink.items():
    more = f" (and {len(messages) - 1} more)" if len(messages) > 1 else ""
    print(f"  {label}: {messages[0]}{more}")
failed = len(by_sink)
print(f"{NAME}: {len(probes) - failed} passed, {failed} failed")
if problems:
    print(f"{NAME}: FAIL")
    sys.exit(sim.MISMATCH)
print(f"{NAME}: PASS")

#!/usr/bin/env python3
# Writes a copy of a netlist in which the seq OCC's second pulse register loads the
# same value as its first, so the gate opens for one pulse instead of two. The
# check in scripts/occ_sim.py must reject it:
#   python3 tests/cases/occ_single_pulse.py NETLIST OUTPUT
import re
import sys

netlist, output = sys.argv[1:3]

with open(netlist) as source:
    text = source.read()


def flop(register):
    found = list(re.finditer(r"(sky130_fd_sc_hd__\w*df\w*)\s+\\(u_seq_occ/" + register + r"\S*)\s*\((.*?)\);", text, re.S))
    if len(found) != 1:
        sys.exit(f"expected one u_seq_occ/{register} flop in {netlist}, found {len(found)}")
    match = found[0]
    pin = re.search(r"\.D\(([^()]*)\)", match.group(3))
    return match, pin


first, first_data = flop("first_pulse")
second, second_data = flop("second_pulse")
start = second.start(3) + second_data.start(1)
end = second.start(3) + second_data.end(1)
text = text[:start] + first_data.group(1) + text[end:]

with open(output, "w") as copy:
    copy.write(text)
print(f"{second.group(2)} now loads {first_data.group(1).strip()}, the D input of {first.group(2)}")

#!/usr/bin/env python3
# Writes a copy of a scan-stitched netlist in which two flops on different chains
# have their SCD nets swapped, which scripts/scan_flush.py must reject:
#   python3 tests/cases/scan_swapped_chains.py NETLIST CHAINS OUTPUT
import re
import sys

netlist, chain_file, output = sys.argv[1:4]

chains = {}
with open(chain_file) as rows:
    for row in rows:
        fields = row.split()
        if len(fields) == 3:
            chains.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
long_chains = sorted(index for index in chains if len(chains[index]) > 300)
first = chains[long_chains[0]][100]
second = chains[long_chains[1]][300]

with open(netlist) as source:
    text = source.read()


def scan_input(instance):
    name = re.escape(instance) if re.fullmatch(r"[A-Za-z_]\w*", instance) else r"\\" + re.escape(instance) + " "
    match = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{instance} not found in {netlist}")
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    return match, pin


first_match, first_pin = scan_input(first)
second_match, second_pin = scan_input(second)
edits = sorted([(first_match.start(1) + first_pin.start(1), first_match.start(1) + first_pin.end(1), second_pin.group(1)),
                (second_match.start(1) + second_pin.start(1), second_match.start(1) + second_pin.end(1), first_pin.group(1))],
               reverse=True)
for start, end, net in edits:
    text = text[:start] + net + text[end:]

with open(output, "w") as copy:
    copy.write(text)
print(f"swapped SCD of {first} (chain {long_chains[0]}, flop 100) and {second} (chain {long_chains[1]}, flop 300)")

#!/usr/bin/env python3
# check_scan_shift.py SIM_LOG SCAN_CHAINS_TXT [MAX_LENGTH]
import re
import sys
from collections import Counter

log_path, chains_path = sys.argv[1], sys.argv[2]
max_length = int(sys.argv[3]) if len(sys.argv) > 3 else 500

# flops per chain, as stitched
expected = Counter()
for line in open(chains_path):
    fields = line.split()
    if len(fields) == 3 and fields[1] != "lockup":
        expected[int(fields[0])] += 1
if not expected:
    sys.exit(f"FAIL no chains in {chains_path}")

# bits per shift edge, bit 0 of each vector last
log = open(log_path).read()
lines = [match.groups() for match in re.finditer(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", log, re.M)]
if not lines or "SHIFT DONE" not in log:
    sys.exit(f"FAIL the simulation in {log_path} did not finish")
chains = len(lines[0][1])
if chains != len(expected) or sorted(expected) != list(range(chains)):
    sys.exit(f"FAIL the netlist has {chains} scan ports, {chains_path} lists {len(expected)} chains")
shifted_in = [[entry[1][chains - 1 - chain] for entry in lines] for chain in range(chains)]
shifted_out = [[entry[2][chains - 1 - chain] for entry in lines] for chain in range(chains)]
cycles = len(lines)

# A chain of L flops shows on edge k what went in on edge k - L. The length is the only delay at which
# every bit comes out intact, and at least max_length bits must be compared.
failures = 0
for chain in range(chains):
    inputs, outputs = shifted_in[chain], shifted_out[chain]
    found = [length for length in range(1, cycles - max_length)
             if all(outputs[k] == inputs[k - length] for k in range(length, cycles))]
    if len(found) != 1:
        known = sum(bit in "01" for bit in outputs[max_length:])
        print(f"FAIL chain {chain}: the pattern does not come out ({known} of {cycles - max_length} late bits known)")
        failures += 1
    elif found[0] != expected[chain]:
        print(f"FAIL chain {chain}: {found[0]} flops shift, {expected[chain]} are stitched")
        failures += 1
    elif found[0] > max_length:
        print(f"FAIL chain {chain}: {found[0]} flops, more than {max_length}")
        failures += 1
    else:
        print(f"PASS chain {chain}: {found[0]} flops, {cycles - found[0]} bits intact")

total = sum(expected.values())
if failures:
    sys.exit(f"scan shift: FAIL, {failures} of {chains} chains")
print(f"scan shift: PASS, {chains} chains, {total} flops, {cycles} shift cycles")

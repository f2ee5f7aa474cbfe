#!/usr/bin/env python3
# netlist_fault.py cut-chain NETLIST SCAN_CHAINS_TXT CHAIN POSITION OUT
# netlist_fault.py x-output NETLIST PORT OUT
# netlist_fault.py swap-cell NETLIST FROM_CELL TO_CELL OUT
import re
import sys

kind = sys.argv[1]
text = open(sys.argv[2]).read()

if kind == "cut-chain":
    chains_path, chain, position, out_path = sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6]
    flop = None
    for line in open(chains_path):
        fields = line.split()
        if fields[:2] == [chain, position]:
            flop = fields[2].replace("\\", "")
    if flop is None:
        sys.exit(f"no flop at position {position} of chain {chain}")
    # the scan input of that flop is tied low, so the chain after it carries zeros
    pattern = re.compile(r"(\\" + re.escape(flop) + r" \s*\((?:[^;]*?))\.SCD\([^)]*\)", re.S)
    text, count = pattern.subn(r"\1.SCD(1'b0)", text)
    if count != 1:
        sys.exit(f"found {count} scan inputs of {flop}")
    print(f"cut chain {chain} at position {position} ({flop})")

elif kind == "x-output":
    port, out_path = sys.argv[3], sys.argv[4]
    # the cell that drives the port gets an unknown input
    pattern = re.compile(r"\.A\([^)]*\)(,\s*\.X\(" + re.escape(port) + r"\)\);)")
    text, count = pattern.subn(r".A(1'bx)\1", text)
    if count != 1:
        sys.exit(f"found {count} drivers of {port} with pins A and X")
    print(f"forced the driver of {port} to X")

elif kind == "swap-cell":
    old_cell, new_cell, out_path = sys.argv[3], sys.argv[4], sys.argv[5]
    # the first instance of one cell becomes another with the same pins but another function
    pattern = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s)", re.M)
    text, count = pattern.subn(r"\1" + new_cell + r"\2", text, count=1)
    if count != 1:
        sys.exit(f"no instance of {old_cell}")
    print(f"turned the first {old_cell} into {new_cell}")

else:
    sys.exit(f"unknown fault {kind}")

open(out_path, "w").write(text)

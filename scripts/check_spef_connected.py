#!/usr/bin/env python3
# check_spef_connected.py SPEF -- every pin of every extracted net joined to the rest by resistors
import sys
from collections import defaultdict


def node_of(token):
    # a node is a pin (*12:A) or an inner node (*7032:3) of the net
    return token


def check(path):
    nets = 0
    faults = []
    section = None
    net = None
    pins = []
    edges = defaultdict(set)
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*D_NET":
                net = words[1]
                pins = []
                edges = defaultdict(set)
                section = None
                nets += 1
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net is None:
                    sys.exit(f"FAIL parse: *END outside a net in {path}")
                if len(pins) > 1:
                    seen = {pins[0]}
                    stack = [pins[0]]
                    while stack:
                        for other in edges[stack.pop()]:
                            if other not in seen:
                                seen.add(other)
                                stack.append(other)
                    apart = [pin for pin in pins if pin not in seen]
                    if apart:
                        faults.append((net, apart))
                net = None
                section = None
            elif net is not None and section == "*CONN" and head in ("*I", "*P"):
                pins.append(node_of(words[1]))
            elif net is not None and section == "*RES":
                if len(words) < 4:
                    sys.exit(f"FAIL parse: short resistor line in {path}: {line.strip()}")
                edges[words[1]].add(words[2])
                edges[words[2]].add(words[1])
    if nets == 0:
        sys.exit(f"FAIL parse: no net in {path}")
    return nets, faults


nets, faults = check(sys.argv[1])
for net, apart in faults[:20]:
    print(f"FAIL {net}: {len(apart)} pins not joined, first {apart[0]}")
print(f"{'FAIL' if faults else 'PASS'} connected: {len(faults)} of {nets} nets with pins apart")
sys.exit(1 if faults else 0)

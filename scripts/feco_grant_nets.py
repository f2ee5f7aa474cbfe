#!/usr/bin/env python3
"""Find the write-back grant nets of each bank in a routed netlist.

usage: feco_grant_nets.py NETLIST LIBERTY BANKS OUT.tcl

The netlist's grant nets carry no names, so they are found by their function. The combinational
logic is simulated on random values of every register, macro output and input. Each pointer
register of a bank loads, when any request of the bank is granted, the bits above the grant, and
holds otherwise. With pointer bit 0 held at 1, its next state is therefore the inverse of "any
grant", and the next states of bits i and i + 1 give grant i. Every net whose values equal those of
the grant of WB0 or WB1, or their inverse, is a candidate, and the patch's equivalence proof is what
shows that the net chosen has that function for every state.
"""
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
POINTER = "\\g_bank[{bank}].u_bank.u_arbiter.above_last[{bit}]$_DFFE_PP0P_"
WB0 = 2
WB1 = 3


def block_after(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block_after(text, match.end())
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_after(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = re.search(r'\b(ff|latch)\s*\(', body) is not None
        cells[match.group(1)] = (pins, sequential)
    return cells


def python_expression(function):
    tokens = re.findall(r"!|\(|\)|\*|\+|\^|\w+", function)
    words = []
    operand_before = False
    for token in tokens:
        starts_operand = token in ("(", "!") or re.match(r"\w", token)
        if operand_before and starts_operand:
            words.append("&")
        words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        operand_before = token == ")" or re.match(r"\w", token) is not None
    return " ".join(words)


def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), match.group(2), connections))
    return instances


class Simulator:
    def __init__(self, cells, instances):
        self.cells = cells
        self.drivers = {}
        self.sources = set()
        for master, name, connections in instances:
            if master not in cells or cells[master][1]:
                for pin, net in connections.items():
                    if net and (master not in cells or cells[master][0].get(pin, (None,))[0] == "output"):
                        self.sources.add(net)
                continue
            pins = cells[master][0]
            for pin, net in connections.items():
                if net and pins.get(pin, (None,))[0] == "output" and pins[pin][1] is None:
                    self.sources.add(net)
                elif net and pins.get(pin, (None,))[0] == "output":
                    inputs = {name: connections.get(name, "") for name, (direction, _) in pins.items()
                              if direction == "input"}
                    self.drivers[net] = (compile(python_expression(pins[pin][1]), net, "eval"), inputs)

    def run(self, seed, forced):
        generator = random.Random(seed)
        values = {"1'b0": 0, "1'b1": MASK}
        for net in sorted(self.sources):
            values[net] = generator.getrandbits(WIDTH)
        values.update(forced)
        for net in self.drivers:
            self.evaluate(net, values, generator)
        return values

    def evaluate(self, net, values, generator):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.drivers:
                values[top] = generator.getrandbits(WIDTH)
                stack.pop()
                continue
            code, inputs = self.drivers[top]
            missing = [input_net for input_net in inputs.values() if input_net and input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = eval(code, {}, {pin: values.get(net, 0) for pin, net in inputs.items()}) & MASK
            stack.pop()


def main():
    netlist, liberty, banks, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    cells = read_cells(liberty)
    instances = read_netlist(netlist)
    by_name = {name: connections for _, name, connections in instances}
    simulator = Simulator(cells, instances)
    lines = []
    for bank in range(banks):
        pointer = [by_name[POINTER.format(bank=bank, bit=bit)] for bit in range(7)]
        candidates = {}
        for seed in (1, 2):
            values = simulator.run(seed * 100 + bank, {pointer[0]["Q"]: MASK})
            next_state = [values[pointer[bit]["D"]] for bit in range(7)]
            any_grant = ~next_state[0] & MASK
            grant = [any_grant & next_state[bit + 1] & ~next_state[bit] & MASK for bit in range(6)]
            grant.append(any_grant & ~next_state[6] & MASK)
            if any(grant[i] & grant[j] for i in range(7) for j in range(i + 1, 7)):
                sys.exit(f"bank {bank}: the grants read off the pointer are not one-hot")
            found = {}
            for requester in (WB0, WB1):
                if bin(grant[requester]).count("1") < 100:
                    sys.exit(f"bank {bank}: too few grants of requester {requester} in the random values")
                for polarity, wanted in (("high", grant[requester]), ("low", ~grant[requester] & MASK)):
                    found[(requester, polarity)] = {net for net in simulator.drivers if values[net] == wanted}
            for key, nets in found.items():
                candidates[key] = nets if key not in candidates else candidates[key] & nets
        for key, nets in sorted(candidates.items()):
            if not nets:
                sys.exit(f"bank {bank}: no net for requester {key[0]} active {key[1]}")
        lines.append(f"dict set grant_nets {bank} {{" + " ".join(
            f"{('wb0' if requester == WB0 else 'wb1')}_{polarity} {{{' '.join(sorted(nets))}}}"
            for (requester, polarity), nets in sorted(candidates.items())) + "}")
        print(lines[-1])
    with open(out_path, "w") as out:
        out.write("# written by scripts/feco_grant_nets.py from the 120 MHz revision's routed netlist\n")
        out.write("# write-back grant nets of each bank, active high and active low\n")
        out.write("set grant_nets [dict create]\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

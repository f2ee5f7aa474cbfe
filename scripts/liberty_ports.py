#!/usr/bin/env python3
# liberty_ports.py LIB PERIOD_NS -- the block's port timing in its Liberty view against the port budgets
import re
import sys

LOAD_PF = 0.020
REG_PERIOD_NS = 25.0
# port groups: pattern, kind, clock, and the share of its period that the outside takes
BUDGETS = [
    (r"llr\d_ready$", "output", "clk_core", 0.40),
    (r"llr\d_", "input", "clk_core", 0.40),
    (r"dec\d_cmd_ready$", "output", "clk_core", 0.45),
    (r"dec\d_cmd_", "input", "clk_core", 0.45),
    (r"dec\d_out_ready$", "input", "clk_core", 0.50),
    (r"dec\d_out_", "output", "clk_core", 0.50),
    (r"reg_(ack|rdata)", "output", "clk_reg", 10.0 / REG_PERIOD_NS),
    (r"reg_", "input", "clk_reg", 10.0 / REG_PERIOD_NS),
]

text = open(sys.argv[1]).read()
period = float(sys.argv[2])
templates = {}
for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
    body = match.group(2)
    variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+);", body))
    indices = {key: [float(value) for value in values.split(",")]
               for key, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
    templates[match.group(1)] = (variables, indices)


def table_value(template, values):
    # the smallest clock and data transitions, and for a delay the load nearest LOAD_PF
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
    variables, indices = templates[template]
    column = 0
    if variables.get("variable_2") == "total_output_net_capacitance":
        loads = indices["index_2"]
        column = min(range(len(loads)), key=lambda i: abs(loads[i] - LOAD_PF))
    return rows[0][column]


def block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise SystemExit(f"unbalanced braces in {sys.argv[1]}")


worst = {}
pins = 0
for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{", text):
    name = match.group(1)
    group = next((entry for entry in BUDGETS if re.match(entry[0], name)), None)
    if group is None:
        continue
    pins += 1
    body = block(text, match.end() - 1)
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        arc = block(body, timing.end() - 1)
        if f"related_pin : \"{group[2]}\"" not in arc:
            continue
        kind = re.search(r"timing_type\s*:\s*(\w+);", arc).group(1)
        if kind not in ("setup_rising", "rising_edge"):
            continue
        for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\((.*?)\);",
                                 arc, re.S):
            value = table_value(table.group(2), table.group(3))
            key = group
            if value > worst.get(key, (float("-inf"), ""))[0]:
                worst[key] = (value, name)

if pins == 0:
    sys.exit(f"no port of the budgets in {sys.argv[1]}")
print(f"{'ports':<18} {'kind':<7} {'worst_ns':>9} {'budget_ns':>9} {'margin_ns':>9}  pin")
failures = 0
for entry in BUDGETS:
    pattern, kind, clock, share = entry
    if entry not in worst:
        print(f"{pattern:<18} {kind:<7} no arc on {clock}")
        failures += 1
        continue
    value, name = worst[entry]
    budget = (1.0 - share) * (period if clock == "clk_core" else REG_PERIOD_NS)
    failures += value > budget
    label = "setup" if kind == "input" else "clk-to-q"
    print(f"{pattern:<18} {label:<9} {value:>7.3f} {budget:>9.3f} {budget - value:>9.3f}  {name}")
sys.exit(1 if failures else 0)

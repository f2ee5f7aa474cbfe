#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["sequential", "clock network", "combinational", "SRAM macros"]
SIGNOFF_FIGURES = {
    "sequential": "sequential_power_mw",
    "clock network": "clock_power_mw",
    "combinational": "combinational_power_mw",
    "SRAM macros": "macro_power_mw",
    "total": "power_mw",
}

STANDARD_CELL = re.compile(r"sg13g2_")
FLOP_OR_LATCH = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_BY_NAME = re.compile(r"(clkbuf|clkload|clkinv)_")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp")

# unit of a hierarchical name; the layer's ingress is told apart from its engine
UNITS = [
    (re.compile(r"(g_layer\[\d+\])\.u_ingress"), r"\1 ingress"),
    (re.compile(r"(g_layer\[\d+\])\."), r"\1 engine"),
    (re.compile(r"(g_decoder\[\d+\])\."), r"\1"),
    (re.compile(r"(g_bank\[\d+\])\."), r"\1"),
    (re.compile(r"([A-Za-z_][A-Za-z0-9_]*(\[\d+\])?)\."), r"\1"),
]

# register families of each unit kind, first match wins; the rest of a kind is its own row
FAMILIES = [
    ("g_bank[*]", re.compile(r"\.u_table\."), "pending table"),
    ("g_bank[*]", re.compile(r"\.(sram|forward)_capture\["), "capture registers"),
    ("g_bank[*]", re.compile(r"\.dbg_req_wdata\["), "debug write data"),
    ("g_layer[*] engine", re.compile(r"\.u_combine\.slot_llr\["), "LLR queue"),
    ("g_layer[*] engine", re.compile(r"\.u_combine\.wb_"), "write-back"),
    ("g_layer[*] ingress", re.compile(r"\.(main|skid)_beat\["), "beat registers"),
    ("g_decoder[*]", re.compile(r"\.u_fifo\."), "output FIFO"),
    ("u_read_return", re.compile(r"\.ret_data\["), "returned words"),
    ("u_regs", re.compile(r"\.g_split\."), "process table, bank and row"),
    ("u_regs", re.compile(r"\.proc_"), "process table"),
    ("u_regs", re.compile(r"\.conflict_"), "conflict counters"),
    ("u_regs", re.compile(r"\.(debug|dbg)_"), "debug data"),
]

# cells without a unit in their name, by what the flow put them in for
KINDS = [
    (re.compile(r"hold\d"), "hold cells"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d"), "repair buffers"),
    (re.compile(r"(input|output)\d"), "port buffers"),
    (re.compile(r"_\d+_$|remap\d"), "logic"),
    (re.compile(r"scan_"), "scan"),
    (re.compile(r"(FILLER|ANTENNA|TAP|PHY|fill|decap)", re.IGNORECASE), "physical"),
]


class Refused(Exception):
    pass


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [name for name in COLUMNS if name not in header]
            raise Refused(f"{path}: columns {header}, expected {COLUMNS}"
                          + (f" (missing {', '.join(missing)})" if missing else ""))
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Refused(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Refused(f"{path}:{number}: a power value is not a number: {line.strip()}")
            if not math.isfinite(abs(internal) + abs(switching) + abs(leakage) + abs(total)):
                raise Refused(f"{path}:{number}: a power value is not finite: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Refused(f"{path}:{number}: total is not the sum of its parts: {line.strip()}")
            if not name or not cell:
                raise Refused(f"{path}:{number}: empty instance or cell name")
            if name in seen:
                raise Refused(f"{path}:{number}: instance {name} listed twice")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise Refused(f"{path}: no instances")
    return rows


def read_clock_cells(path, names):
    with open(path) as listing:
        cells = {line.strip() for line in listing if line.strip()}
    unknown = cells - names
    if unknown:
        raise Refused(f"{path}: {len(unknown)} clock cells are not in the instance list, such as {sorted(unknown)[0]}")
    return cells


# Macros are the cells outside the standard-cell library, and flops and latches go by cell name. Clock gates,
# tree buffers and any other cell that drives a clock come from the layout's list where one is given, as
# the timer finds them, and otherwise by name.
def group_of(name, cell, clock_cells):
    if not STANDARD_CELL.match(cell):
        return "SRAM macros"
    if FLOP_OR_LATCH.match(cell):
        return "sequential"
    if clock_cells is not None:
        if name in clock_cells:
            return "clock network"
    elif CLOCK_BY_NAME.match(name) or CLOCK_GATE_CELL.match(cell):
        return "clock network"
    return "combinational"


def unit_of(name):
    if "." not in name:
        return None
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return match.expand(label)
    return None


def unit_kind(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def family_of(name, unit):
    kind = unit_kind(unit)
    for family_kind, pattern, label in FAMILIES:
        if family_kind == kind and pattern.search(name):
            return kind, label
    return kind, "other flops"


def kind_of(name, group):
    if group == "clock network":
        return "clock tree"
    for pattern, label in KINDS:
        if pattern.search(name):
            return label
    return "other"


class Split:
    def __init__(self, rows, clock_cells):
        self.groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        self.units = {}
        self.families = {}
        self.total = 0.0
        for name, cell, internal, switching, leakage, total in rows:
            group = group_of(name, cell, clock_cells)
            entry = self.groups[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            self.total += total

            unit = unit_of(name)
            label = unit if unit else f"no unit: {kind_of(name, group)}"
            figures = self.units.setdefault(label, {"cells": 0, "flops": 0, "flop_w": 0.0, "sram_w": 0.0,
                                                    "clock_w": 0.0, "total_w": 0.0})
            figures["cells"] += 1
            figures["total_w"] += total
            if group == "sequential":
                figures["flops"] += 1
                figures["flop_w"] += total
                if unit:
                    family = self.families.setdefault(family_of(name, unit), [0, 0.0])
                    family[0] += 1
                    family[1] += total
            elif group == "SRAM macros":
                figures["sram_w"] += total
            elif group == "clock network":
                figures["clock_w"] += total


def table(headers, rows, align):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, value in enumerate(row):
            parts.append(value.rjust(widths[column]) if align[column] == "r" else value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    out = [rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out.append(rule)
    return "\n".join(out)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def per_flop(watts, flops):
    return f"{watts * 1e6 / flops:.2f}" if flops else ""


def group_table(split):
    rows = []
    for group in GROUPS:
        cells, internal, switching, leakage, total = split.groups[group]
        rows.append([group, cells, mw(internal), mw(switching), f"{leakage * 1e3:.3f}", mw(total),
                     f"{100 * total / split.total:.1f} %"])
    cells = sum(split.groups[group][0] for group in GROUPS)
    rows.append(["total", cells, mw(sum(split.groups[g][1] for g in GROUPS)),
                 mw(sum(split.groups[g][2] for g in GROUPS)), f"{sum(split.groups[g][3] for g in GROUPS) * 1e3:.3f}",
                 mw(split.total), "100.0 %"])
    return table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"],
                 rows, "lrrrrrr")


def unit_table(split):
    rows = []
    order = sorted(split.units.items(), key=lambda item: (item[0].startswith("no unit"), -item[1]["total_w"]))
    for label, figures in order:
        rows.append([label, figures["cells"], figures["flops"], mw(figures["flop_w"]),
                     per_flop(figures["flop_w"], figures["flops"]), mw(figures["sram_w"]),
                     mw(figures["clock_w"]), mw(figures["total_w"])])
    return table(["Unit", "Cells", "Flops", "Flops mW", "uW per flop", "SRAM mW", "Clock mW", "Total mW"],
                 rows, "lrrrrrrr")


def family_table(split):
    rows = []
    for (kind, label), (flops, watts) in sorted(split.families.items(), key=lambda item: -item[1][1]):
        rows.append([label, kind, flops, mw(watts), per_flop(watts, flops)])
    flops = sum(value[0] for value in split.families.values())
    watts = sum(value[1] for value in split.families.values())
    rows.append(["all named flops", "", flops, mw(watts), per_flop(watts, flops)])
    return table(["Register family", "Units", "Flops", "mW", "uW per flop"], rows, "llrrr")


def check_against_signoff(split, report_path, tolerance_mw):
    with open(report_path) as report:
        figures = json.load(report).get("figures", {})
    failed = False
    lines = []
    for group, key in SIGNOFF_FIGURES.items():
        if key not in figures:
            raise Refused(f"{report_path}: no figure {key}")
        mine = split.total if group == "total" else split.groups[group][4]
        difference = mine * 1e3 - figures[key]
        verdict = "PASS" if abs(difference) <= tolerance_mw else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {group}: {mine * 1e3:.3f} mW against {key} {figures[key]:.3f} mW "
                     f"({difference:+.3f} mW, tolerance {tolerance_mw} mW)")
    return failed, lines


def kinds(split):
    totals = {}
    for unit, figures in split.units.items():
        kind = unit if unit.startswith("no unit") else unit_kind(unit)
        entry = totals.setdefault(kind, {"total_w": 0.0, "flops": 0, "flop_w": 0.0})
        entry["total_w"] += figures["total_w"]
        entry["flops"] += figures["flops"]
        entry["flop_w"] += figures["flop_w"]
    return totals


def correlation_tables(split, other, label, other_label):
    rows = []
    for group in GROUPS + ["total"]:
        mine = split.total if group == "total" else split.groups[group][4]
        theirs = other.total if group == "total" else other.groups[group][4]
        rows.append([group, mw(mine), mw(theirs), f"{(mine - theirs) * 1e3:+.2f}",
                     f"{100 * (mine - theirs) / theirs:+.1f} %" if theirs else ""])
    groups = table(["Group", f"{label} mW", f"{other_label} mW", "Difference mW", "Difference"], rows, "lrrrr")

    rows = []
    mine_by_kind = kinds(split)
    for unit, theirs in sorted(kinds(other).items(), key=lambda item: -item[1]["total_w"]):
        mine = mine_by_kind.get(unit, {"total_w": 0.0, "flops": 0, "flop_w": 0.0})
        rows.append([unit, mw(mine["total_w"]), mw(theirs["total_w"]),
                     f"{(mine['total_w'] - theirs['total_w']) * 1e3:+.2f}",
                     per_flop(mine["flop_w"], mine["flops"]), per_flop(theirs["flop_w"], theirs["flops"])])
    units = table(["Units", f"{label} mW", f"{other_label} mW", "Difference mW",
                   f"{label} uW per flop", f"{other_label} uW per flop"], rows, "lrrrrr")
    return groups, units


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit and register family from an instance list.")
    parser.add_argument("instances", help="instance list: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--clock-cells", help="instances that drive a clock, one a line, from the same layout")
    parser.add_argument("--label", default="this list")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same run, whose split must agree")
    parser.add_argument("--tolerance-mw", type=float, default=0.5)
    parser.add_argument("--against", help="a second instance list of the same layout to correlate with")
    parser.add_argument("--against-label", default="other list")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        names = {row[0] for row in rows}
        clock_cells = read_clock_cells(args.clock_cells, names) if args.clock_cells else None
        split = Split(rows, clock_cells)
        other = None
        if args.against:
            other_rows = read_instances(args.against)
            other_names = {row[0] for row in other_rows}
            if other_names != names:
                raise Refused(f"{args.against} lists {len(other_names ^ names)} instances that {args.instances} "
                              "does not, or the reverse: not the same layout")
            other = Split(other_rows, clock_cells)
        signoff = check_against_signoff(split, args.signoff_report, args.tolerance_mw) if args.signoff_report else None
    except (Refused, OSError, json.JSONDecodeError) as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 2

    rule = ("clock network from the layout's clock cells" if clock_cells is not None
            else "clock network by cell name (no clock cell list)")
    print(f"Power of {args.label}: {split.total * 1e3:.2f} mW over {len(rows)} instances, {rule}")
    print()
    print(group_table(split))
    print()
    print(unit_table(split))
    print()
    print(family_table(split))

    if other is not None:
        groups, units = correlation_tables(split, other, args.label, args.against_label)
        print()
        print(groups)
        print()
        print(units)

    if signoff is not None:
        failed, lines = signoff
        print()
        for line in lines:
            print(line)
        if failed:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

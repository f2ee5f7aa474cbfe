#!/usr/bin/env python3
# check_eco.py BASE_DEF ECO_DEF -- the limits of the ECO that sign-off does not measure
import re
import sys

MAX_MOVE_UM = 20.0
BUDGET_SHARE = 0.03
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FILLER = re.compile(r"^sg13g2_(fill|decap)_")
STORAGE = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dl)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    components = {}
    sections = {"SPECIALNETS": [], "PINS": [], "DIEAREA": []}
    units = None
    section = None
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("DIEAREA"):
                sections["DIEAREA"].append(line)
            if re.match(r"(COMPONENTS|SPECIALNETS|PINS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                elif re.match(r"^\s*-\s", line):
                    sys.exit(f"FAIL parse: unread component line in {path}: {line.strip()}")
            elif section in sections:
                sections[section].append(line)
    if units is None or not components:
        sys.exit(f"FAIL parse: no units or no components in {path}")
    return units, components, sections


base_units, base, base_sections = read_def(sys.argv[1])
eco_units, eco, eco_sections = read_def(sys.argv[2])
if base_units != eco_units:
    sys.exit("FAIL parse: the two DEFs have different units")

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += 0 if ok else 1


# counting basis: every instance of the base but its fillers and the SRAMs
counted = {name for name, (master, *_) in base.items() if not FILLER.match(master) and master != SRAM_MASTER}
eco_logic = {name for name, (master, *_) in eco.items() if not FILLER.match(master) and master != SRAM_MASTER}
added = sorted(eco_logic - counted)
removed = sorted(counted - eco_logic)
resized = [name for name in counted & eco_logic if base[name][0] != eco[name][0]]
moves = {}
for name in counted & eco_logic:
    move = (abs(eco[name][1] - base[name][1]) + abs(eco[name][2] - base[name][2])) / base_units
    if move > 0:
        moves[name] = move
largest = max(moves.items(), key=lambda item: item[1], default=("none", 0.0))
budget = int(BUDGET_SHARE * len(counted))
changed = len(added) + len(removed) + len(resized) + len(moves)

result(largest[1] <= MAX_MOVE_UM, "move", f"largest {largest[1]:.2f} um ({largest[0]}), limit {MAX_MOVE_UM:.0f} um")
flops_added = [name for name in added if STORAGE.match(eco[name][0])]
result(not flops_added, "flops", f"{len(flops_added)} flops or latches added" +
       (f" ({', '.join(flops_added[:5])})" if flops_added else ""))
srams = {name: value for name, value in base.items() if value[0] == SRAM_MASTER}
sram_changes = [name for name, value in srams.items() if eco.get(name) != value]
result(len(srams) == 8 and not sram_changes, "srams", f"{len(srams)} SRAMs, {len(sram_changes)} moved or missing")
result(base_sections["SPECIALNETS"] == eco_sections["SPECIALNETS"], "grid",
       f"{len(base_sections['SPECIALNETS'])} lines of supply wiring compared")
result(base_sections["PINS"] == eco_sections["PINS"] and base_sections["DIEAREA"] == eco_sections["DIEAREA"],
       "pins", f"{len(base_sections['PINS'])} lines of pins and the die area compared")
result(changed <= budget, "budget",
       f"{changed} instances changed ({len(added)} added, {len(removed)} removed, {len(resized)} resized, "
       f"{len(moves)} moved) of {len(counted)}, budget {budget}")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
# check_lp_layout.py RELEASED_DEF REVISION_DEF -- SRAM placement and supply grid kept from the released layout
import re
import sys

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNT = 10
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    srams = {}
    grid = []
    die = []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                die.append(line)
            if re.match(r"(COMPONENTS|SPECIALNETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and SRAM_MASTER in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"FAIL parse: unread SRAM line in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                srams[name] = (master, int(x), int(y), orient)
            elif section == "SPECIALNETS":
                grid.append(line)
    if not die or not grid:
        sys.exit(f"FAIL parse: no die area or no supply wiring in {path}")
    return srams, grid, die


released_srams, released_grid, released_die = read_def(sys.argv[1])
srams, grid, die = read_def(sys.argv[2])
failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += 0 if ok else 1


moved = [name for name, place in released_srams.items() if srams.get(name) != place]
result(len(released_srams) == SRAM_COUNT and len(srams) == SRAM_COUNT and not moved, "srams",
       f"{len(srams)} SRAMs against {len(released_srams)} released, {len(moved)} moved or missing"
       + (f" ({', '.join(moved[:3])})" if moved else ""))
result(grid == released_grid, "grid", f"{len(grid)} lines of supply wiring against {len(released_grid)} released")
result(die == released_die, "die", "die area " + ("the same" if die == released_die else "changed"))
sys.exit(1 if failures else 0)

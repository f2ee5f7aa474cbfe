#!/usr/bin/env python3
# extraction_summary.py [--judge SCENE] [--spef] NAME=TSV ... -- slack differences between extractions of
# one layout; with --judge, exit 1 where a path of that scene reads faster than at sign-off by more than the
# repair margin of its check

import argparse
import math
import re
import sys
from collections import defaultdict

CHECKS = ("setup", "hold_slow", "hold_fast")
CLASSES = ("read_return", "sram_input", "other", "all")
SCENES = ("flow", "kit", "proposed")


def read_paths(file_name):
    paths = {}
    nets = defaultdict(dict)
    spefs = {}
    period = None
    with open(file_name) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "period":
                period = float(fields[1])
            elif fields[0] == "spef" and len(fields) == 3:
                spefs[fields[1]] = fields[2]
            elif fields[0] == "path" and len(fields) == 12:
                check, path_class, scene, endpoint, startpoint = fields[1:6]
                slack, launch, arrival, required, cell, net = map(float, fields[6:12])
                paths[(check, scene.rsplit("_", 1)[0], endpoint)] = dict(
                    path_class=path_class, startpoint=startpoint, slack=slack, launch=launch,
                    arrival=arrival, required=required, cell=cell, net=net)
            elif fields[0] == "net" and len(fields) == 7:
                check, scene, endpoint, net, load, delay = fields[1:7]
                nets[(check, endpoint, net, load)][scene.rsplit("_", 1)[0]] = float(delay)
            else:
                raise SystemExit(f"{file_name}:{number}: line not understood")
    if period is None or not paths:
        raise SystemExit(f"{file_name}: no period or no paths")
    return period, paths, nets, spefs


def differences(paths, scene):
    """Per check and class: (slack, cell, net, clock) differences of SCENE less sign-off, in ns."""
    result = defaultdict(list)
    for (check, name, endpoint), reference in paths.items():
        if name != "signoff":
            continue
        other = paths.get((check, scene, endpoint))
        if other is None:
            raise SystemExit(f"{check} {endpoint}: not timed in scene {scene}")
        slack = other["slack"] - reference["slack"]
        cell = other["cell"] - reference["cell"]
        net = other["net"] - reference["net"]
        sign = -1.0 if check == "setup" else 1.0
        clock = slack - sign * (cell + net)
        row = (slack, cell, net, clock, endpoint)
        result[(check, reference["path_class"])].append(row)
        result[(check, "all")].append(row)
    return result


def statistics(values):
    mean = sum(values) / len(values)
    spread = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
    return mean, spread, min(values), max(values)


def read_spef_nets(file_name, wanted=None):
    """net -> [total capacitance in pF, coupling capacitance in pF, resistance in ohm, resistors]."""
    names = {}
    nets = {}
    section = None
    current = None
    scale = 1.0
    with open(file_name) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace("\\", ""))
                if wanted is not None and name not in wanted:
                    current = None
                    continue
                current = [float(total) * scale, 0.0, 0.0, 0]
                nets[name] = current
                section = None
            elif current is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current[2] += float(fields[3])
                    current[3] += 1
    if not nets:
        raise SystemExit(f"{file_name}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revisions", nargs="+", help="NAME=TSV")
    parser.add_argument("--judge", help="scene that must agree with sign-off")
    parser.add_argument("--setup-margin", type=float, default=0.10)
    parser.add_argument("--hold-margin", type=float, default=0.03)
    parser.add_argument("--nets", type=int, default=6, help="worst nets of each revision to show from the SPEFs")
    parser.add_argument("--spef", action="store_true",
                        help="per-net and whole-layout figures from the slow corner's SPEF of each scene")
    arguments = parser.parse_args()

    misses = 0
    for item in arguments.revisions:
        revision, tsv = item.split("=", 1)
        period, paths, nets, spefs = read_paths(tsv)
        spef_files = [spefs.get(f"{scene}_slow") for scene in ("flow", "proposed", "signoff")]
        if arguments.spef and None in spef_files:
            raise SystemExit(f"{tsv}: the slow corner's SPEF of a scene is not named")
        print(f"{revision} at {period:.3f} ns: slack of each scene less sign-off's, ns "
              "(positive: the scene reads the path faster)")
        print(f"{'scene':9} {'check':10} {'class':12} {'paths':>5} {'mean':>7} {'spread':>7} "
              f"{'least':>7} {'most':>7} {'cell':>7} {'net':>7} {'clock':>7}")
        for scene in SCENES:
            table = differences(paths, scene)
            for check in CHECKS:
                for path_class in CLASSES:
                    rows = table.get((check, path_class))
                    if not rows:
                        continue
                    mean, spread, least, most = statistics([row[0] for row in rows])
                    cell = sum(row[1] for row in rows) / len(rows)
                    net = sum(row[2] for row in rows) / len(rows)
                    clock = sum(row[3] for row in rows) / len(rows)
                    print(f"{scene:9} {check:10} {path_class:12} {len(rows):5d} {mean:+7.3f} {spread:7.3f} "
                          f"{least:+7.3f} {most:+7.3f} {cell:+7.3f} {net:+7.3f} {clock:+7.3f}")
                    if scene == arguments.judge and path_class == "all":
                        margin = arguments.setup_margin if check == "setup" else arguments.hold_margin
                        for row in rows:
                            if row[0] > margin:
                                misses += 1
                                print(f"MISS {revision} {check}: {row[4]} reads {row[0]:+.4f} ns faster, "
                                      f"margin {margin:.3f}")
        print()

        # nets whose wire delay differs most between the flow's extraction and sign-off's
        spread = {}
        for (check, endpoint, net, load), delays in nets.items():
            if "signoff" in delays and "flow" in delays:
                delta = delays["signoff"] - delays["flow"]
                if net not in spread or abs(delta) > abs(spread[net][0]):
                    spread[net] = (delta, load, delays.get("proposed"), delays["signoff"], delays["flow"])
        worst_nets = sorted(spread, key=lambda net: -abs(spread[net][0]))[:arguments.nets]
        if arguments.spef and worst_nets:
            wanted = {net.replace("\\", "") for net in worst_nets}
            figures = [read_spef_nets(name, wanted) for name in spef_files]
            print(f"{revision}: nets with the largest wire delay difference, flow / proposed / sign-off")
            print(f"{'net':28} {'wire delay, ps':>20} {'C, fF':>20} {'coupling C, fF':>20} {'R, ohm':>22}")
            for net in worst_nets:
                delta, load, proposed, signoff, flow = spread[net]
                key = net.replace("\\", "")
                found = [figure.get(key) for figure in figures]
                if None in found:
                    raise SystemExit(f"{revision}: net {net} missing from a SPEF")
                delay = f"{flow * 1000:.0f}/{(proposed or 0) * 1000:.0f}/{signoff * 1000:.0f}"
                capacitance = "/".join(f"{value[0] * 1000:.0f}" for value in found)
                coupling = "/".join(f"{value[1] * 1000:.0f}" for value in found)
                resistance = "/".join(f"{value[2]:.0f}" for value in found)
                print(f"{net:28} {delay:>20} {capacitance:>20} {coupling:>20} {resistance:>22}")
            print()

        if arguments.spef:
            totals = []
            for name in spef_files:
                every = read_spef_nets(name)
                totals.append((len(every), sum(value[0] for value in every.values()),
                               sum(value[2] for value in every.values())))
            print(f"{revision}: whole layout, flow / proposed / sign-off")
            print("  nets " + " / ".join(f"{total[0]}" for total in totals))
            print("  capacitance, pF " + " / ".join(f"{total[1]:.1f}" for total in totals))
            print("  resistance, kohm " + " / ".join(f"{total[2] / 1000:.0f}" for total in totals))
            print()

    if arguments.judge:
        print(f"{arguments.judge}: {'FAIL' if misses else 'PASS'}, {misses} paths faster than at sign-off by "
              f"more than the margin (setup {arguments.setup_margin:.3f} ns, hold {arguments.hold_margin:.3f} ns)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

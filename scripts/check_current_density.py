#!/usr/bin/env python3
# check_current_density.py TECH.lef FINAL.def CONFIG.toml IR_DIR -- supply current density against the kit's limits
import math
import re
import sys
import tomllib

NEAR_UM = 10.0
GRID_UM = 20.0

# The chip's side of a feed point is not in the block. Its current is held to one TopVia2 cut and
# a TopMetal2 strap of minimum width, the least that a crossing can have.
CHIP_LAYERS = ("TopVia2", "TopMetal2")


class CheckError(Exception):
    pass


def read_lef(path):
    layers = []
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"technology LEF: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and current is None:
                current = {"name": words[1], "type": None, "width": None, "limit": None}
            elif current is not None and words[:2] == ["END", current["name"]]:
                layers.append(current)
                current = None
            elif current is not None and words and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current is not None and len(words) == 3 and words[0] == "WIDTH" and current["width"] is None:
                current["width"] = float(words[1])
            elif current is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                try:
                    current["limit"] = float(words[2].rstrip(";"))
                except (IndexError, ValueError):
                    raise CheckError(f"technology LEF: DCCURRENTDENSITY of {current['name']} not understood")
    metals = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not any(layer["limit"] for layer in metals):
        raise CheckError(f"technology LEF {path} gives no DCCURRENTDENSITY")
    return {layer["name"]: layer for layer in metals}, [layer["name"] for layer in metals]


# LEF gives a cut layer's limit per square micron, while the kit's figures read like a limit per
# cut. The stricter of the two readings is taken.
def cut_limit(layer, area=None):
    if area is None and layer["width"] is None:
        raise CheckError(f"no cut size for {layer['name']}")
    return layer["limit"] * min(1.0, area if area is not None else layer["width"] ** 2)


def cut_between(order, lower, upper, layers):
    try:
        low, high = order.index(lower), order.index(upper)
    except ValueError:
        raise CheckError(f"via between unknown layers {lower} and {upper}")
    between = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
    if high != low + 2 or len(between) != 1:
        raise CheckError(f"via from {lower} to {upper} does not span one cut layer")
    return between[0]


def grid_cells(x0, y0, x1, y1):
    for i in range(math.floor(x0 / GRID_UM), math.floor(x1 / GRID_UM) + 1):
        for j in range(math.floor(y0 / GRID_UM), math.floor(y1 / GRID_UM) + 1):
            yield i, j


def read_def(path, nets, layers):
    units = None
    vias = {}
    wires = {}
    via_places = {}
    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"DEF: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "VIAS" and words[0] == "-":
                cut_layer = words[words.index("LAYERS") + 2] if "LAYERS" in words else None
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    rows, columns = int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])
                area = None
                if "CUTSIZE" in words:
                    index = words.index("CUTSIZE")
                    area = float(words[index + 1]) * float(words[index + 2]) / units ** 2
                vias[words[1]] = {"cut": cut_layer, "cuts": rows * columns, "area": area}
            elif section == "SPECIALNETS" and words[0] == "-":
                net = words[1] if words[1] in nets else None
            elif section == "SPECIALNETS" and net and words[0] in ("+", "NEW") and len(words) > 2:
                if words[0] == "+" and words[1] != "ROUTED":
                    continue
                layer = words[1] if words[0] == "NEW" else words[2]
                width = float(words[2] if words[0] == "NEW" else words[3]) / units
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                tail = line.split(")")[-1].split()
                via_name = tail[0] if tail and tail[0] != ";" else None
                if layer not in layers:
                    raise CheckError(f"DEF: special wire on unknown layer {layer}")
                coordinates = []
                for x, y in points:
                    previous = coordinates[-1] if coordinates else (None, None)
                    coordinates.append((previous[0] if x == "*" else float(x) / units,
                                        previous[1] if y == "*" else float(y) / units))
                if via_name:
                    if via_name not in vias:
                        raise CheckError(f"DEF: via {via_name} is not defined")
                    x, y = coordinates[-1]
                    via = vias[via_name]
                    for cell in grid_cells(x, y, x, y):
                        via_places.setdefault((net, via["cut"], cell), []).append((x, y, via["cuts"], via["area"]))
                    continue
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    half = width / 2
                    box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    for cell in grid_cells(*box):
                        wires.setdefault((net, layer, cell), []).append(box)
    if units is None or section != "SPECIALNETS":
        raise CheckError(f"DEF {path} has no UNITS or no complete SPECIALNETS section")
    return wires, via_places


def wire_width(wires, net, layer, x0, y0, x1, y1):
    cell = (math.floor((x0 + x1) / 2 / GRID_UM), math.floor((y0 + y1) / 2 / GRID_UM))
    best = None
    tolerance = 0.01
    for bx0, by0, bx1, by1 in wires.get((net, layer, cell), ()):
        if min(x0, x1) >= bx0 - tolerance and max(x0, x1) <= bx1 + tolerance and \
           min(y0, y1) >= by0 - tolerance and max(y0, y1) <= by1 + tolerance:
            if y0 == y1 or x0 == x1:
                width = (by1 - by0) if y0 == y1 else (bx1 - bx0)
            else:
                width = min(bx1 - bx0, by1 - by0)
            best = width if best is None else max(best, width)
    return best


def via_cuts(via_places, net, cut, x0, y0, x1, y1):
    best = None
    for x, y in ((x0, y0), (x1, y1)):
        for cell in grid_cells(x - 3.0, y - 3.0, x + 3.0, y + 3.0):
            for vx, vy, cuts, area in via_places.get((net, cut, cell), ()):
                distance = math.hypot(vx - x, vy - y)
                if distance <= 3.0 and (best is None or distance < best[0]):
                    best = (distance, cuts, area)
    return (None, None) if best is None else best[1:]


def near_feed(feed_cells, net, x, y):
    cell = (math.floor(x / NEAR_UM), math.floor(y / NEAR_UM))
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            for fx, fy in feed_cells.get((net, cell[0] + i, cell[1] + j), ()):
                if math.hypot(fx - x, fy - y) <= NEAR_UM:
                    return True
    return False


def main():
    if len(sys.argv) != 5:
        raise CheckError("usage: check_current_density.py TECH.lef FINAL.def CONFIG.toml IR_DIR")
    lef_path, def_path, config_path, ir_dir = sys.argv[1:]

    layers, order = read_lef(lef_path)
    try:
        with open(config_path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no feed points in {config_path}: {error!r}")
    feeds = {}
    for net, points in sources.items():
        try:
            feeds[net] = [(float(x), float(y)) for _, x, y in points]
        except (TypeError, ValueError) as error:
            raise CheckError(f"{config_path}: a feed point of {net} is not layer, x, y: {error}")
        if not feeds[net]:
            raise CheckError(f"{config_path} gives {net} no feed point")
    feed_cells = {}
    for net, points in feeds.items():
        for x, y in points:
            feed_cells.setdefault((net, math.floor(x / NEAR_UM), math.floor(y / NEAR_UM)), []).append((x, y))
    wires, via_places = read_def(def_path, set(feeds), layers)

    # worst ratio per layer, near the feed points and anywhere
    worst = {}
    fallbacks = {"width": 0, "cuts": 0}
    segments = 0
    feed_current = {}
    for net in sorted(feeds):
        path = f"{ir_dir}/{net}.current.csv"
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"current file: {error}")
        top_nodes = {}
        with stream:
            header = stream.readline().strip().split(",")
            if len(header) != 7 or header[-1] != "Current":
                raise CheckError(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, start=2):
                fields = line.strip().split(",")
                try:
                    lower, x0, y0, upper, x1, y1, amperes = (fields[0], float(fields[1]), float(fields[2]),
                                                              fields[3], float(fields[4]), float(fields[5]),
                                                              float(fields[6]))
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: not understood: {line.strip()}")
                if lower not in layers or upper not in layers or not math.isfinite(amperes):
                    raise CheckError(f"{path}:{number}: unknown layer or current: {line.strip()}")
                milliamperes = abs(amperes) * 1000.0
                segments += 1
                layer = lower if lower == upper else cut_between(order, lower, upper, layers)
                if layers[layer]["limit"] is None:
                    raise CheckError(f"technology LEF gives {layer} no DCCURRENTDENSITY")
                if lower == upper:
                    width = wire_width(wires, net, layer, x0, y0, x1, y1)
                    if width is None:
                        width = layers[layer]["width"]
                        fallbacks["width"] += 1
                    if width is None:
                        raise CheckError(f"{path}:{number}: no width for a {layer} segment off the special wires")
                    capacity = layers[layer]["limit"] * width
                    detail = f"{width:g} um wide"
                    if layer == "TopMetal1":
                        for node in ((x0, y0), (x1, y1)):
                            top_nodes.setdefault(node, []).append((x0, y0, x1, y1, milliamperes))
                else:
                    cuts, area = via_cuts(via_places, net, layer, x0, y0, x1, y1)
                    if cuts is None:
                        cuts = 1
                        fallbacks["cuts"] += 1
                    capacity = cut_limit(layers[layer], area) * cuts
                    detail = f"{cuts} cuts of {capacity / cuts:.4g} mA"
                    if upper == "TopMetal1":
                        top_nodes.setdefault((x1, y1), []).append((x0, y0, x1, y1, milliamperes))
                ratio = milliamperes / capacity
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                entry = (ratio, net, x, y, milliamperes, detail)
                if ratio > worst.get((layer, "anywhere"), (-1.0,))[0]:
                    worst[(layer, "anywhere")] = entry
                if ratio > worst.get((layer, "near"), (-1.0,))[0] and near_feed(feed_cells, net, x, y):
                    worst[(layer, "near")] = entry

        # The solver joins each feed point to the nearest node of its pin, so all the current of that
        # node leaves it.
        for fx, fy in feeds[net]:
            distance, node = min(((math.hypot(x - fx, y - fy), (x, y)) for x, y in top_nodes),
                                 default=(math.inf, None))
            if distance > NEAR_UM:
                raise CheckError(f"{path}: no TopMetal1 node within {NEAR_UM:g} um of the feed point ({fx}, {fy})")
            feed_current[(net, fx, fy)] = sum(milliamperes for *_, milliamperes in top_nodes[node])

    if not segments:
        raise CheckError("the current files hold no segment")

    # the chip's side of the busiest feed point
    (net, fx, fy), milliamperes = max(feed_current.items(), key=lambda item: item[1])
    chip = {"TopVia2": (cut_limit(layers["TopVia2"]), f"1 cut of {cut_limit(layers['TopVia2']):.4g} mA"),
            "TopMetal2": (layers["TopMetal2"]["limit"] * layers["TopMetal2"]["width"],
                          f"{layers['TopMetal2']['width']:g} um wide")}
    for layer in CHIP_LAYERS:
        capacity, detail = chip[layer]
        entry = (milliamperes / capacity, net, fx, fy, milliamperes, detail)
        worst[(layer, "near")] = worst[(layer, "anywhere")] = entry

    failed = []
    for layer in order:
        if (layer, "anywhere") not in worst:
            continue
        if layers[layer]["type"] == "CUT":
            limit = f"{layers[layer]['limit']:g} mA/cut,um2"
        else:
            limit = f"{layers[layer]['limit']:g} mA/um"
        columns = []
        for where in ("near", "anywhere"):
            if (layer, where) not in worst:
                columns.append(f"{where} none")
                continue
            ratio, net, x, y, milliamperes, detail = worst[(layer, where)]
            distance = min(math.hypot(fx - x, fy - y) for fx, fy in feeds[net])
            columns.append(f"{where} {ratio:.3f} ({milliamperes:.3f} mA, {detail}, {net} at {x:.2f} {y:.2f}, "
                           f"{distance:.1f} um from a feed point)")
            if ratio > 1.0:
                failed.append(layer)
        name = f"{layer} (chip)" if layer in CHIP_LAYERS else layer
        print(f"{name:<17} {limit:<15} {columns[0]}")
        print(f"{'':<33} {columns[1]}")
    for net in sorted(feeds):
        currents = [value for (name, _, _), value in feed_current.items() if name == net]
        print(f"feed points of {net}: {len(currents)}, {sum(currents):.2f} mA in all, "
              f"{min(currents):.3f} to {max(currents):.3f} mA each")
    if fallbacks["width"] or fallbacks["cuts"]:
        print(f"taken at the layer's minimum width: {fallbacks['width']} segments off the special wires "
              f"(cell and macro pins); taken as one cut: {fallbacks['cuts']} vias")
    worst_layer, worst_entry = max(((layer, entry) for (layer, where), entry in worst.items()),
                                   key=lambda item: item[1][0])
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} current density: worst ratio {worst_entry[0]:.3f} on {worst_layer} over {segments} segments"
          + (f"; over the limit on {', '.join(sorted(set(failed)))}" if failed else ""))
    for layer in sorted(set(failed)):
        print(f"FAIL {layer}: {worst[(layer, 'anywhere')][0]:.3f} times its limit")
    return 1 if failed else 0


try:
    sys.exit(main())
except CheckError as error:
    sys.exit(f"FAIL current density: {error}")

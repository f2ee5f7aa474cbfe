#!/usr/bin/env python3
# def_path_order.py DEF -- rewrites the DEF in place with each net's routed paths in an order that
# lets every path start where an earlier path of the net lies
import os
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")


def parse(body):
    # body is a path without its ROUTED or NEW keyword: layer, options, points, and a via or patch
    text = RECT.sub("", body)
    points = []
    x = y = None
    for match in POINT.finditer(text):
        xs, ys = match.groups()
        x = x if xs == "*" else int(xs)
        y = y if ys == "*" else int(ys)
        points.append((x, y))
    return points


def reversed_segment(body, points):
    # a plain two-point wire, written from its other end with both coordinates given
    matches = list(POINT.finditer(body))
    if len(matches) != 2 or len(points) != 2 or "RECT" in body:
        return None
    tail = body[matches[1].end():].strip()
    if tail:
        return None
    (x1, y1), (x2, y2) = points
    return f"{body[:matches[0].start()]}( {x2} {y2} ) ( {x1} {y1} )"


def reorder(paths):
    # paths: [(body, points)], the first of them the ROUTED one
    done = [paths[0][0]]
    known = set(paths[0][1])
    left = paths[1:]
    late = 0
    while left:
        for index, (body, points) in enumerate(left):
            if points and points[0] in known:
                break
        else:
            for index, (body, points) in enumerate(left):
                turned = reversed_segment(body, points)
                if turned is not None and points[-1] in known:
                    body = turned
                    points = points[::-1]
                    break
            else:
                index = 0
                body, points = left[0]
                late += 1
        left.pop(index)
        done.append(body)
        known.update(points)
    return done, late


def main(path):
    with open(path) as text:
        lines = text.read().split("\n")
    out = []
    in_nets = False
    nets = moved = late = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        stripped = line.strip()
        if in_nets and stripped.startswith("+ ROUTED "):
            indent = line[:len(line) - len(line.lstrip())]
            block = [stripped[len("+ ROUTED "):]]
            ends = stripped.endswith(";")
            index += 1
            while not ends:
                nxt = lines[index].strip()
                if not nxt.startswith("NEW "):
                    sys.exit(f"FAIL parse: line {index + 1} of {path} is not a routed path: {nxt}")
                block.append(nxt[len("NEW "):])
                ends = nxt.endswith(";")
                index += 1
            block[-1] = block[-1][:-1].rstrip()
            paths = [(body.rstrip(), parse(body)) for body in block]
            order, net_late = reorder(paths)
            nets += 1
            moved += order != [body for body, _ in paths]
            late += net_late
            for position, body in enumerate(order):
                keyword = "+ ROUTED" if position == 0 else "NEW"
                end = " ;" if position == len(order) - 1 else ""
                out.append(f"{indent}{keyword} {body}{end}")
            continue
        out.append(line)
        index += 1
    if nets == 0:
        sys.exit(f"FAIL parse: no routed net in {path}")
    with open(path + ".new", "w") as text:
        text.write("\n".join(out))
    os.replace(path + ".new", path)
    print(f"def_path_order: {nets} routed nets, {moved} reordered, {late} paths start apart from their net")


main(sys.argv[1])

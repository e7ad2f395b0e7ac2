#!/usr/bin/env python3
"""Reserved M6 bands over the ways, on the top's routed DEF.

The chip's buses use a third of M6 over each way instance: bands that the
floorplan blocks for routing (M6 routing blockages in the DEF). This reads
those blockages and every signal route of the top (NETS section) and counts
M6 wire segments, M6 patches and vias to or from M6 that reach inside a band.
Special nets (the supply grid) are not read. Exit 0 only when blockages were
found and nothing of the top's signal routing lies inside them.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(name, text):
    print(f"{name}: FAIL, {text}")
    sys.exit(1)


def read_blockages(lines, layer):
    boxes = []
    inside = False
    for line in lines:
        if line.startswith("BLOCKAGES"):
            inside = True
            continue
        if line.startswith("END BLOCKAGES"):
            break
        if inside:
            match = re.search(r"LAYER\s+(\S+).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) == layer:
                x1, y1, x2, y2 = (int(v) for v in match.groups()[1:])
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def net_statements(lines):
    """Each net of the NETS section as one string."""
    inside = False
    current = []
    for line in lines:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise ValueError("NETS section ends inside a net")


def overlaps(box, x1, y1, x2, y2):
    """Whether a segment or rectangle reaches the box's interior."""
    bx1, by1, bx2, by2 = box
    lx, hx = min(x1, x2), max(x1, x2)
    ly, hy = min(y1, y2), max(y1, y2)
    return lx < bx2 and hx > bx1 and ly < by2 and hy > by1


def point_inside(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def scan_net(text, layer, boxes, found):
    name = text.split()[1]
    tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", text)
    current = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            current = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token.startswith("("):
            if current is None:
                # a pin reference such as ( inst pin ) before any route
                index += 1
                continue
            match = POINT.fullmatch(token)
            if match is None:
                raise ValueError(f"net {name}: point not read: {token}")
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None and current == layer:
                found.shapes += 1
                if any(overlaps(box, previous[0], previous[1], x, y) for box in boxes):
                    found.append(f"{name}: {layer} wire ({previous[0]} {previous[1]}) to ({x} {y})")
            previous = (x, y)
            index += 1
            continue
        if token == "RECT" and previous is not None:
            numbers = re.findall(r"-?\d+", tokens[index + 1])
            if len(numbers) != 4:
                raise ValueError(f"net {name}: patch not read: {tokens[index + 1]}")
            dx1, dy1, dx2, dy2 = (int(v) for v in numbers)
            if current == layer:
                found.shapes += 1
            if current == layer and any(overlaps(box, previous[0] + dx1, previous[1] + dy1,
                                                 previous[0] + dx2, previous[1] + dy2) for box in boxes):
                found.append(f"{name}: {layer} patch at ({previous[0]} {previous[1]})")
            index += 2
            continue
        via = re.fullmatch(r"VIA(\d)(\d)", token)
        if via and previous is not None:
            layers = {f"M{via.group(1)}", f"M{via.group(2)}"}
            if layer in layers:
                found.shapes += 1
            if layer in layers and any(point_inside(box, *previous) for box in boxes):
                found.append(f"{name}: via {token} at ({previous[0]} {previous[1]})")
            # the route goes on from the via on its other layer
            current = f"M{via.group(2)}" if current == f"M{via.group(1)}" else f"M{via.group(1)}"
            index += 1
            continue
        index += 1


class Found(list):
    """Shapes inside a band, and the count of shapes read on the layer."""
    shapes = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--name", default="check-m6-bands")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(args.name, f"cannot read {args.def_file}: {error}")
    boxes = read_blockages(lines, args.layer)
    if not boxes:
        fail(args.name, f"no {args.layer} routing blockage in {args.def_file}")
    found = Found()
    nets = 0
    try:
        for text in net_statements(lines):
            nets += 1
            scan_net(text, args.layer, boxes, found)
    except ValueError as error:
        fail(args.name, str(error))
    if nets == 0 or found.shapes == 0:
        fail(args.name, f"no net or no {args.layer} shape read from the NETS section of {args.def_file}")
    for item in found[:20]:
        print(item)
    verdict = "PASS" if not found else "FAIL"
    print(f"{args.name}: {verdict}, {len(found)} shapes of the top's signal routing inside "
          f"{len(boxes)} reserved {args.layer} bands; {found.shapes} {args.layer} wires, patches and vias "
          f"of {nets} nets read")
    sys.exit(0 if not found else 1)


if __name__ == "__main__":
    main()

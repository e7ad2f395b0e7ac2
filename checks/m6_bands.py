#!/usr/bin/env python3
"""Reserved M6 bands across the top, on its routed DEF.

The chip's buses use a third of M6: bands at the heights of each way's bands
(M6_BAND_OFFSET, M6_BAND_PITCH and M6_BAND_HEIGHT from the way's south edge),
running across the whole die, over the ways, the spine and the margins. The
bands are computed here from the placed ways and the way's abstract, not read
from the floorplan. The check fails on any M6 shape of the top inside a band,
signal (NETS) or supply (SPECIALNETS) wires, patches and vias to or from M6,
and on any stretch of a band that no M6 routing blockage covers.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(name, text):
    print(f"{name}: FAIL, {text}")
    sys.exit(1)


def section(lines, name):
    """Lines of a DEF section, without its header and END line."""
    inside = False
    found = False
    for line in lines:
        stripped = line.strip()
        if not inside and re.match(rf"{name}\s+\d+\s*;", stripped):
            inside = True
            found = True
            continue
        if inside and stripped.startswith(f"END {name}"):
            return
        if inside:
            yield line
    if not found:
        raise ValueError(f"no {name} section")


def statements(lines, name):
    """Each statement of a DEF section as one string."""
    current = []
    for line in section(lines, name):
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise ValueError(f"{name} section ends inside a statement")


def read_die(lines):
    for line in lines:
        match = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x1, y1, x2, y2 = (int(v) for v in match.groups())
            return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    raise ValueError("no DIEAREA")


def read_units(lines):
    for line in lines:
        match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    raise ValueError("no UNITS DISTANCE MICRONS")


def read_ways(lines, master):
    """Lower-left corners of the placed instances of the way."""
    corners = []
    for text in statements(lines, "COMPONENTS"):
        fields = text.split()
        if len(fields) < 3 or fields[2] != master:
            continue
        match = re.search(r"\+\s+(?:FIRM|PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        if match is None:
            raise ValueError(f"way {fields[1]} is not placed")
        corners.append((fields[1], int(match.group(1)), int(match.group(2))))
    return corners


def read_way_size(lef, master):
    with open(lef) as handle:
        text = handle.read()
    match = re.search(rf"MACRO\s+{re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if match is None:
        raise ValueError(f"no SIZE of {master} in {lef}")
    return float(match.group(1)), float(match.group(2))


def read_blockages(lines, layer):
    boxes = []
    for line in section(lines, "BLOCKAGES"):
        match = re.search(r"LAYER\s+(\S+).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1) == layer:
            x1, y1, x2, y2 = (int(v) for v in match.groups()[1:])
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def read_vias(lines):
    """Extent of each DEF via on each of its metal layers, about its origin."""
    vias = {}
    for text in statements(lines, "VIAS"):
        name = text.split()[1]
        shapes = {}
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            box = (int(x1), int(y1), int(x2), int(y2))
            old = shapes.get(layer)
            shapes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                      max(old[2], box[2]), max(old[3], box[3]))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
        if rule:
            cut = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", text)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", text)
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
            if not (cut and spacing and enclosure):
                raise ValueError(f"via {name} not read: {text}")
            rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
            cut_x, cut_y = (int(v) for v in cut.groups())
            space_x, space_y = (int(v) for v in spacing.groups())
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in enclosure.groups())
            for layer, (enc_x, enc_y) in ((rule.group(1), (bottom_x, bottom_y)), (rule.group(2), (top_x, top_y))):
                half_x = array_x / 2 + enc_x
                half_y = array_y / 2 + enc_y
                shapes[layer] = (-half_x, -half_y, half_x, half_y)
        if not shapes:
            raise ValueError(f"via {name} has no shapes")
        vias[name] = shapes
    return vias


def overlaps(band, box):
    """Whether a rectangle reaches the band's interior."""
    return box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1]


def tokens_of(text):
    return re.findall(r"\(\s*[^)]*\)|[^\s()]+", text)


class Found:
    def __init__(self):
        self.items = []
        self.shapes = 0
        self.nets = 0


def tech_via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else None


def scan_route(text, layer, bands, vias, kind, found):
    """Wires, patches and vias of one net, regular or special."""
    name = text.split()[1]
    tokens = tokens_of(text)
    current = None
    width = 0
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if token == "SHIELD":
                index += 1
            current = tokens[index + 1]
            width = 0
            previous = None
            index += 2
            if kind == "special" and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            continue
        if token == "POLYGON":
            if tokens[index + 1] == layer:
                raise ValueError(f"net {name}: {layer} polygon not read")
            index += 2
            continue
        if token.startswith("("):
            if current is None:
                index += 1
                continue
            match = POINT.fullmatch(token)
            if match is None:
                raise ValueError(f"net {name}: point not read: {token}")
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None and current == layer:
                found.shapes += 1
                half = width / 2
                box = (min(previous[0], x) - half, min(previous[1], y) - half,
                       max(previous[0], x) + half, max(previous[1], y) + half)
                if kind == "regular":
                    box = (min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y))
                if any(overlaps(band, box) for band in bands):
                    found.items.append(f"{name}: {layer} wire ({previous[0]} {previous[1]}) to ({x} {y})")
            previous = (x, y)
            index += 1
            continue
        if token == "RECT":
            if kind == "special" and not tokens[index + 1].startswith("("):
                # + RECT LAYER ( x1 y1 ) ( x2 y2 )
                rect_layer = tokens[index + 1]
                corners = [POINT.fullmatch(tokens[index + 2]), POINT.fullmatch(tokens[index + 3])]
                if None in corners:
                    raise ValueError(f"net {name}: rectangle not read")
                if rect_layer == layer:
                    found.shapes += 1
                    xs = [int(corner.group(1)) for corner in corners]
                    ys = [int(corner.group(2)) for corner in corners]
                    if any(overlaps(band, (min(xs), min(ys), max(xs), max(ys))) for band in bands):
                        found.items.append(f"{name}: {layer} rectangle at ({xs[0]} {ys[0]})")
                index += 4
                continue
            if previous is None:
                raise ValueError(f"net {name}: patch without a point")
            numbers = re.findall(r"-?\d+", tokens[index + 1])
            if len(numbers) != 4:
                raise ValueError(f"net {name}: patch not read: {tokens[index + 1]}")
            dx1, dy1, dx2, dy2 = (int(v) for v in numbers)
            if current == layer:
                found.shapes += 1
                box = (previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                       previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2))
                if any(overlaps(band, box) for band in bands):
                    found.items.append(f"{name}: {layer} patch at ({previous[0]} {previous[1]})")
            index += 2
            continue
        after_point = tokens[index - 1].startswith("(") if index > 0 else False
        if after_point and token not in ("NEW", ";", "+", "MASK", "VIRTUAL") and previous is not None:
            via_shapes = vias.get(token)
            via_layers = set(via_shapes) if via_shapes else tech_via_layers(token)
            if via_layers is None:
                raise ValueError(f"net {name}: via {token} not read")
            if layer in via_layers:
                found.shapes += 1
                if via_shapes:
                    x1, y1, x2, y2 = via_shapes[layer]
                    hit = any(overlaps(band, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
                              for band in bands)
                else:
                    hit = any(band[0] < previous[0] < band[2] and band[1] < previous[1] < band[3] for band in bands)
                if hit:
                    found.items.append(f"{name}: via {token} at ({previous[0]} {previous[1]})")
            if kind == "regular":
                # the route goes on from the via on its other layer
                metals = sorted(metal for metal in via_layers if metal.startswith("M") and metal != current)
                current = metals[0] if len(metals) == 1 else current
            index += 1
            continue
        index += 1
    found.nets += 1


def covered(band, blockages):
    """Stretches of the band's width that no blockage covers over its whole height."""
    spans = sorted((box[0], box[2]) for box in blockages if box[1] <= band[1] and box[3] >= band[3])
    gaps = []
    reach = band[0]
    for low, high in spans:
        if low > reach:
            gaps.append((reach, min(low, band[2])))
        reach = max(reach, high)
        if reach >= band[2]:
            break
    if reach < band[2]:
        gaps.append((reach, band[2]))
    return [gap for gap in gaps if gap[1] > gap[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--way-lef", required=True)
    parser.add_argument("--way", default="ste_way")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--offset", type=float, required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--name", default="check-m6-bands")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(args.name, f"cannot read {args.def_file}: {error}")
    try:
        dbu = read_units(lines)
        die = read_die(lines)
        ways = read_ways(lines, args.way)
        way_width, way_height = read_way_size(args.way_lef, args.way)
        blockages = read_blockages(lines, args.layer)
        vias = read_vias(lines)
    except (OSError, ValueError) as error:
        fail(args.name, str(error))
    if not ways:
        fail(args.name, f"no placed {args.way} in {args.def_file}")

    bands = set()
    for _, _, y in ways:
        band = args.offset
        while band < way_height:
            top = min(band + args.height, way_height)
            bands.add((die[0], y + round(band * dbu), die[2], y + round(top * dbu)))
            band += args.pitch
    bands = sorted(bands, key=lambda box: box[1])

    regular = Found()
    special = Found()
    try:
        for text in statements(lines, "NETS"):
            scan_route(text, args.layer, bands, vias, "regular", regular)
        for text in statements(lines, "SPECIALNETS"):
            scan_route(text, args.layer, bands, vias, "special", special)
    except ValueError as error:
        fail(args.name, str(error))
    unread = []
    if regular.nets == 0 or regular.shapes == 0:
        unread.append(f"no signal {args.layer} shape read")
    if special.nets == 0 or special.shapes == 0:
        unread.append(f"no supply {args.layer} shape read")

    open_gaps = []
    for band in bands:
        for low, high in covered(band, blockages):
            open_gaps.append(f"band y {band[1] / dbu:.3f} to {band[3] / dbu:.3f} um: no {args.layer} blockage "
                             f"from x {low / dbu:.3f} to {high / dbu:.3f} um")
    for item in regular.items[:10] + special.items[:10] + open_gaps[:10]:
        print(item)
    failed = regular.items or special.items or open_gaps or unread
    print(f"{args.name}: {'FAIL' if failed else 'PASS'}, {len(bands)} bands of {len(ways)} ways across the die "
          f"(x {die[0] / dbu:.3f} to {die[2] / dbu:.3f} um): {len(regular.items)} signal and "
          f"{len(special.items)} supply shapes inside them, {len(open_gaps)} stretches without blockage; "
          f"{regular.shapes} signal and {special.shapes} supply {args.layer} wires, patches and vias "
          f"of {regular.nets} nets and {special.nets} special nets read"
          + "".join(f"; {text}" for text in unread))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

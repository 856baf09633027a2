#!/usr/bin/env python3
"""Opens the reserved tracks in OpenROAD's block abstract (usage: abstract_lef.py --help)"""

import argparse
import re
import sys

DBU = 1000


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def to_dbu(text):
    return round(float(text) * DBU)


def to_um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def layer_rules(tech_path, layer):
    try:
        text = open(tech_path).read()
    except OSError as error:
        fail(f"cannot read {tech_path}: {error}")
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M)
    if not block:
        fail(f"no layer {layer} in {tech_path}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M) \
        or re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0*)?\s+([\d.]+)", block.group(1), re.S)
    if not width or not spacing:
        fail(f"no width or spacing for {layer} in {tech_path}")
    return to_dbu(width.group(1)), to_dbu(spacing.group(1))


def cut(rects, gaps):
    """Each rectangle less the vertical bands given as x intervals"""
    pieces = []
    for x0, y0, x1, y1 in rects:
        start = x0
        for low, high in sorted(gaps):
            if high <= start or low >= x1:
                continue
            if low > start:
                pieces.append((start, y0, low, y1))
            start = max(start, high)
        if start < x1:
            pieces.append((start, y0, x1, y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--track-offset", type=float, required=True, help="first track, um from the left edge")
    parser.add_argument("--track-pitch", type=float, required=True)
    parser.add_argument("--reserved-every", type=int, required=True)
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--header", required=True, help="text of the first line")
    args = parser.parse_args()

    try:
        text = open(args.abstract).read()
    except OSError as error:
        fail(f"cannot read {args.abstract}: {error}")
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not macro or not size or not obs:
        fail(f"no MACRO, SIZE or OBS in {args.abstract}")
    width, height = to_dbu(size.group(1)), to_dbu(size.group(2))

    # Pins by edge
    edges = {"north": 0, "south": 0, "west": 0, "east": 0}
    supply = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = pin.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(to_dbu, words[1:5])))
        if not shapes:
            fail(f"pin {name} has no shape")
        if re.search(r"USE (POWER|GROUND)", body):
            others = sorted({shape[0] for shape in shapes} - {args.supply_layer})
            if others:
                fail(f"supply pin {name} has shapes on {', '.join(others)}, not only {args.supply_layer}")
            supply[name] = [shape[1:] for shape in shapes]
            continue
        sides = set()
        for _, x0, y0, x1, y1 in shapes:
            if y1 == height:
                sides.add("north")
            if y0 == 0:
                sides.add("south")
            if x0 == 0:
                sides.add("west")
            if x1 == width:
                sides.add("east")
        if len(sides) != 1:
            fail(f"pin {name} touches {len(sides)} edges, not one")
        edges[sides.pop()] += 1
    if not supply:
        fail(f"no supply pins on {args.supply_layer}")

    # Open bands
    # A wire of minimum width on a reserved track keeps minimum spacing to
    # the obstruction. The obstruction carries the minimum width as its
    # design-rule width, so that the router does not apply the wide-metal
    # spacing of a large rectangle.
    # The reserved tracks run on one grid across abutted slices, so the
    # bands also open around a neighbour's track whose band reaches into
    # the slice, such as the east neighbour's first track.
    track_width, track_spacing = layer_rules(args.tech, args.reserved_layer)
    reach = track_width // 2 + track_spacing
    pitch = to_dbu(args.track_pitch) * args.reserved_every
    offset = to_dbu(args.track_offset)
    first = -((offset + reach) // pitch)
    last = (width + reach - offset) // pitch
    centers = [offset + k * pitch for k in range(first, last + 1)]
    centers = [center for center in centers if center - reach < width and center + reach > 0]
    tracks = [center for center in centers if 0 <= center - track_width // 2 and center + track_width // 2 <= width]
    neighbours = len(centers) - len(tracks)
    track_gaps = [(center - reach, center + reach) for center in centers]
    supply_width, supply_spacing = layer_rules(args.tech, args.supply_layer)
    supply_gaps = [(x0 - supply_spacing, x1 + supply_spacing)
                   for rects in supply.values() for x0, _, x1, _ in rects]

    layers = []
    for part in re.finditer(r"^    LAYER (\S+) ;\n((?:^     RECT .*\n)*)", obs.group(1), re.M):
        rects = [tuple(map(to_dbu, line.split()[1:5])) for line in part.group(2).splitlines()]
        layers.append((part.group(1), rects))
    found = {name for name, _ in layers}
    for name in (args.reserved_layer, args.supply_layer):
        if name not in found:
            fail(f"the abstract has no {name} obstruction to open")

    lines = ["  OBS"]
    for name, rects in layers:
        rule = ""
        if name == args.reserved_layer:
            rects = cut(rects, track_gaps)
            rule = f" DESIGNRULEWIDTH {to_um(track_width)}"
            for x0, _, x1, _ in rects:
                if any(x0 < high and x1 > low for low, high in track_gaps):
                    fail(f"{name} obstruction {to_um(x0)} to {to_um(x1)} covers a reserved track")
        elif name == args.supply_layer:
            rects = cut(rects, supply_gaps)
            rule = f" DESIGNRULEWIDTH {to_um(supply_width)}"
        lines.append(f"    LAYER {name}{rule} ;")
        lines += [f"     RECT  {' '.join(to_um(value) for value in rect)} ;" for rect in rects]
    lines.append("  END\n")
    text = text[:obs.start()] + "\n".join(lines) + text[obs.end():]

    with open(args.output, "w") as handle:
        handle.write(f"# {args.header}\n{text}")
    print(f"abstract: {sum(edges.values())} signal pins on the edges "
          f"(north {edges['north']}, south {edges['south']}, west {edges['west']}, east {edges['east']}); "
          f"supply pins {' '.join(sorted(supply))} on {args.supply_layer}; "
          f"{len(tracks)} reserved {args.reserved_layer} tracks open, "
          f"and {neighbours} band{'' if neighbours == 1 else 's'} of a neighbour's track at the edges")


if __name__ == "__main__":
    main()

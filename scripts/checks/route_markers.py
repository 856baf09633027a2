#!/usr/bin/env python3
"""Markers of the detailed router's check of a routed database.

The incremental repair route (REPAIR_ROUTE=incremental) ends with a check of
its database in a session of its own (flow/pds_slice/repair_check.tcl): the
detailed router reads the written database and runs one iteration with
nothing left to route, which only finds markers. That check also reads
markers that the route itself did not count: each pin via that the route
drew with the default rule (TAPER in the DEF) on a net with a non-default
rule is judged with the net's rule when the database is read back (30 such
markers on the routing stage's database of run 019, whose own route ended
with none; 31 on release 1.1's final database).

This script reads the DEF of the same database and the check's marker
report, and sorts each marker into one of two classes:

- taper: a metal spacing marker on M1 or M2 whose sources include a net
  with a non-default rule, within 40 nm of a TAPER shape of that net on the
  marker's layer (a wire, a patch, or a via with a cut on that layer's side);
- other: every other marker.

The class does not measure a taper marker's gap. That is left to the
router: a second check session takes the non-default rules off every net in
memory and judges the same database with the default rules
(--default-report, check_default.rpt), and every marker there counts as
other, so a taper marker's gap must reach the default spacing.

It exits 0 only when every marker of the report is a taper marker and the
default-rule report has none, and 1 when a marker is of the other class,
when a report or the DEF is missing, or when a marker entry can't be
parsed.
"""

import argparse
import re
import sys

MARKER = re.compile(
    r"violation type: (?P<type>[^\n]+)\n"
    r"\s*srcs: (?P<srcs>[^\n]*)\n"
    r"\s*bbox = \((?P<x0>-?[\d.]+), (?P<y0>-?[\d.]+)\) - \((?P<x1>-?[\d.]+), (?P<y1>-?[\d.]+)\)"
    r" on Layer (?P<layer>\S+)"
)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
REACH_NM = 40


def read_ruled_nets(def_path):
    """Nets with a non-default rule: name -> list of (layer, box) TAPER shapes in DEF units."""
    nets = {}
    units = None
    in_nets = False
    name = None
    text = []

    def finish():
        body = "\n".join(text)
        if "+ NONDEFAULTRULE" in body:
            nets[name] = taper_shapes(body)

    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                finish()
                name = None
    if units is None:
        raise ValueError(f"{def_path}: no UNITS DISTANCE MICRONS")
    if not in_nets:
        raise ValueError(f"{def_path}: no NETS section")
    return units, nets


def taper_shapes(body):
    shapes = []
    for raw in body.split("\n"):
        line = raw.replace("+ ROUTED", "NEW").strip().rstrip(";").strip()
        if not line.startswith("NEW") or " TAPER " not in line:
            continue
        fields = line.split()
        layer = fields[1]
        points = []
        x = y = None
        for px, py in POINT.findall(line.split("RECT")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if not points:
            continue
        rect = RECT.search(line)
        if rect:
            dx0, dy0, dx1, dy1 = (int(v) for v in rect.groups())
            x, y = points[0]
            shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
        elif len(points) >= 2:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            # A via: its bottom layer is named, its top layer is the next metal.
            x, y = points[0]
            shapes.append((layer, (x, y, x, y)))
            if layer in METALS and METALS.index(layer) + 1 < len(METALS):
                shapes.append((METALS[METALS.index(layer) + 1], (x, y, x, y)))
    return shapes


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return max(dx, dy)


def read_markers(path):
    """Marker entries of a router report; ValueError where an entry can't be parsed."""
    with open(path) as handle:
        report = handle.read()
    entries = list(MARKER.finditer(report))
    listed = report.count("violation type:")
    if len(entries) != listed:
        raise ValueError(f"{listed} markers in {path}, {len(entries)} parsed")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("report", help="marker report of the check with each net's own rule")
    parser.add_argument("--default-report", required=True,
                        help="marker report of the check with the non-default rules taken off")
    args = parser.parse_args()

    try:
        entries = read_markers(args.report)
        plain = read_markers(args.default_report)
        units, ruled = read_ruled_nets(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL route_markers: {error}")
        return 1

    reach = REACH_NM * units // 1000
    taper = 0
    other = []
    for entry in entries:
        layer = entry.group("layer")
        box = tuple(round(float(entry.group(k)) * units) for k in ("x0", "y0", "x1", "y1"))
        sources = [s.split(":", 1)[1] for s in entry.group("srcs").split() if s.startswith("net:")]
        matched = False
        if entry.group("type") == "Metal Spacing" and layer in ("M1", "M2"):
            for source in sources:
                for shape_layer, shape in ruled.get(source, []):
                    if shape_layer == layer and distance(box, shape) <= reach:
                        matched = True
                        break
                if matched:
                    break
        if matched:
            taper += 1
        else:
            other.append(f"{entry.group('type')} on {layer} at ({entry.group('x0')}, {entry.group('y0')}): "
                         f"{entry.group('srcs')}")

    for entry in plain:
        other.append(f"{entry.group('type')} on {entry.group('layer')} at ({entry.group('x0')}, "
                     f"{entry.group('y0')}) with the default rules: {entry.group('srcs')}")

    for line in other:
        print(f"  other: {line}")
    verdict = "PASS" if not other else "FAIL"
    print(f"{verdict} route_markers: {len(entries)} markers, {taper} on default-rule (TAPER) shapes of nets "
          f"with a non-default rule, {len(other) - len(plain)} other ({len(ruled)} nets with a rule in "
          f"{args.def_file}); {len(plain)} markers with the default rules ({args.default_report})")
    return 0 if not other else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Clock trunk wire below M6 on the routed DEF (usage: clock_trunk.py DEF LEF...)"""

import re
import sys

# A trunk net reaches only clock buffers, inverters and clock gates, never a
# register or macro clock pin. Wire within a short reach of the cells that it
# connects, or of its port's pin shape for a clock root, is pin access and is
# reported apart.
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
PIN_REACH_UM = 1.0
TREE_CELLS = re.compile(r"^(BUF|INV|ICG|HB)")


def fail(message):
    print(f"FAIL clock_trunk: {message}")
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    via_layers = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            via_layers[match.group(1)] = re.findall(r"LAYER (\S+)", match.group(0))
    return sizes, via_layers


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def main():
    if len(sys.argv) < 3:
        fail("usage: clock_trunk.py DEF LEF...")
    def_path = sys.argv[1]
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    sizes, via_layers = read_lef(sys.argv[2:])

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {def_path}")
    dbu = float(units.group(1))

    vias = sections(text, "VIAS")
    if vias:
        for entry in vias.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if name and layers:
                via_layers[name.group(1)] = list(layers.groups())
            elif name:
                via_layers[name.group(1)] = re.findall(r"\+ RECT (\S+)", entry)

    ports = {}
    pins = sections(text, "PINS")
    if pins is None:
        fail(f"no PINS section in {def_path}")
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        rects = re.findall(r"\+ LAYER \S+ (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not placed:
            continue
        if not rects:
            fail(f"port {name.group(1)} has no pin shape")
        # The shape's reach from the pin's origin in any orientation
        reach = max(abs(int(value)) for rect in rects for value in rect) / dbu
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        ports[name.group(1)] = (x - reach, y - reach, x + reach, y + reach)

    components = sections(text, "COMPONENTS")
    nets = sections(text, "NETS")
    if components is None or nets is None:
        fail(f"no COMPONENTS or NETS section in {def_path}")

    cells = {}
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / dbu, int(y) / dbu
            cells[name] = (master, (x0, y0, x0 + width, y0 + height))

    trunk_nets = 0
    low_um = {}
    access_um = 0.0
    worst = (0.0, "")
    for entry in nets.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "+ USE CLOCK" not in entry:
            continue
        net = head.group(1)
        pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+", 1)[0])
        insts = [inst for inst, _ in pins if inst != "PIN"]
        port_names = [port for inst, port in pins if inst == "PIN"]
        if not insts:
            continue
        masters = []
        for inst in insts:
            if inst not in cells:
                fail(f"net {net} names {inst}, which COMPONENTS lacks")
            masters.append(cells[inst][0])
        if not all(TREE_CELLS.match(master) for master in masters):
            continue
        trunk_nets += 1
        boxes = [cells[inst][1] for inst in insts]
        for port in port_names:
            if port not in ports:
                fail(f"net {net} names port {port}, which PINS lacks")
            boxes.append(ports[port])

        routed = re.search(r"\+ ROUTED(.*)", entry, re.S)
        if not routed:
            fail(f"trunk net {net} has no routing")
        for part in re.split(r"\bNEW\b", routed.group(1)):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", part)
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token.strip("() ").split()
                    if len(values) == 4:
                        continue
                    if len(values) < 2:
                        fail(f"unparsed point {token} on net {net}")
                    x = last[0] if values[0] == "*" else int(values[0]) / dbu
                    y = last[1] if values[1] == "*" else int(values[1]) / dbu
                    if last is not None and layer in LOW_LAYERS:
                        length = abs(x - last[0]) + abs(y - last[1])
                        near = any(
                            box[0] - PIN_REACH_UM <= min(x, last[0]) and max(x, last[0]) <= box[2] + PIN_REACH_UM
                            and box[1] - PIN_REACH_UM <= min(y, last[1]) and max(y, last[1]) <= box[3] + PIN_REACH_UM
                            for box in boxes
                        )
                        if near:
                            access_um += length
                        else:
                            low_um[layer] = low_um.get(layer, 0.0) + length
                            if length > worst[0]:
                                worst = (length, net)
                    last = (x, y)
                elif token in via_layers:
                    metals = [name for name in via_layers[token] if name.startswith("M")]
                    others = [name for name in metals if name != layer]
                    if others:
                        layer = others[0]
                elif token in ("RECT", "MASK", "VIRTUAL", "TAPER", "STYLE") or token.isdigit() or token.startswith("+"):
                    continue
                elif re.match(r"^M\d$", token):
                    layer = token
                else:
                    fail(f"unparsed token {token} on net {net}")

    if trunk_nets == 0:
        fail(f"no clock trunk nets in {def_path}")
    total = sum(low_um.values())
    by_layer = ", ".join(f"{layer} {low_um[layer]:.2f}" for layer in sorted(low_um)) or "none"
    figure = (f"{total:.2f} um of trunk wire below M6 on {trunk_nets} trunk nets ({by_layer}); "
              f"{access_um:.2f} um of pin access within {PIN_REACH_UM} um of the cells and ports")
    if total > 0.0:
        print(f"FAIL clock_trunk: {figure}; longest {worst[0]:.2f} um on {worst[1]}")
        sys.exit(1)
    print(f"PASS clock_trunk: {figure}")


if __name__ == "__main__":
    main()

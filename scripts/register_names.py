#!/usr/bin/env python3
"""Register names for synthesis (usage: register_names.py FLAT.json TOP OUT)

FLAT.json is Yosys's write_json of the flat copy of the unit-level netlist.
Each register is named after the net that its output drives, as the RTL
names it when read flat: where several named nets are joined, the
lexically smallest name (a net of the level above, such as shot_count,
comes before the unit's own u_ingest.stored_q). OUT gets one line a
register, "OLD NEW", with NEW in the form of Yosys's rename -wire: the net,
its bit where the net has more than one, and the register's type.
"""

import collections
import json
import sys


def fail(message):
    print(f"register_names: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: register_names.py FLAT.json TOP OUT")
    path, top, out = sys.argv[1:]
    try:
        module = json.load(open(path))["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read module {top} from {path}: {error}")

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if upto else position)
            names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")

    lines = []
    unnamed = 0
    for cell_name, cell in module["cells"].items():
        if "DFF" not in cell["type"]:
            continue
        q = cell["connections"].get("Q")
        if not q or len(q) != 1:
            fail(f"register {cell_name} has no one-bit Q")
        if not names.get(q[0]):
            unnamed += 1
            continue
        lines.append(f"{cell_name} {min(names[q[0]])}{cell['type']}\n")
    if not lines:
        fail(f"no registers in {path}")
    with open(out, "w") as handle:
        handle.writelines(sorted(lines))
    print(f"register_names: {len(lines)} registers named, {unnamed} without a named net")


if __name__ == "__main__":
    main()

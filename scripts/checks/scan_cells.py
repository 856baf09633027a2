#!/usr/bin/env python3
"""Simulation models of the standard cells, written from the kit's Liberty and LEF."""

import argparse
import gzip
import json
import re
import sys

ATTRIBUTE = re.compile(
    r"^[ \t]*(?:(cell|pin|ff|latch|statetable|bus|bundle)[ \t]*\(([^)]*)\)"
    r"|(direction|function|state_function|clocked_on|next_state|clear|preset"
    r"|clear_preset_var1|clear_preset_var2|enable|data_in|clock_gating_integrated_cell"
    r"|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)"
    r"[ \t]*:[ \t]*(.*?)[ \t]*;)",
    re.MULTILINE,
)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = pin = sequential = None
    for match in ATTRIBUTE.finditer(text):
        group, argument, key, value = match.groups()
        if group == "cell":
            cell = {"pins": {}, "sequential": [], "unsupported": [], "attributes": {}}
            cells.setdefault(unquote(argument), cell)
            pin = sequential = None
        elif cell is None:
            continue
        elif group == "pin":
            pin = cell["pins"].setdefault(unquote(argument), {})
        elif group in ("ff", "latch"):
            variables = [unquote(name) for name in argument.split(",")]
            sequential = {"kind": group, "variables": variables}
            cell["sequential"].append(sequential)
        elif group is not None:
            if group != "statetable":
                cell["unsupported"].append(group)
        elif key == "clock_gating_integrated_cell":
            cell["attributes"][key] = unquote(value)
        elif key in ("direction", "function", "state_function") or key.startswith("clock_gate_"):
            if pin is not None:
                pin[key] = unquote(value)
        elif sequential is not None:
            sequential[key] = unquote(value)


# Liberty expressions: ! and ' invert, ^ is exclusive or, * & and
# juxtaposition are and, + and | are or
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*|[01])|(.))")


def parse_expression(text):
    tokens = []
    for match in TOKEN.finditer(text):
        name, symbol = match.groups()
        if name is not None:
            tokens.append(("name", name))
        elif symbol is not None and not symbol.isspace():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def either():
        node = both()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                take()
            elif not (kind == "name" or (kind, value) in (("symbol", "!"), ("symbol", "("))):
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("symbol", "!"):
            take()
            return ("not", unary())
        node = primary()
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        kind, value = take()
        if kind == "name":
            if value in ("0", "1"):
                return ("const", int(value))
            return ("var", value)
        if (kind, value) == ("symbol", "("):
            node = either()
            if take() != ("symbol", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
            return node
        raise ValueError(f"unexpected {value!r} in {text!r}")

    node = either()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return node


def verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def port_header(name, outputs, inputs):
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    return lines


# The models have no delays. Flops update by nonblocking assignment, so a
# clock that passes through buffers and gates in the same time step still
# samples the old state, and skew between leaves cannot race.
def sequential_lines(sequential, used):
    """Register and update of one ff or latch group."""
    true_name, false_name = sequential["variables"]
    lines = [f"  reg {true_name};"]
    if false_name in used:
        lines.append(f"  wire {false_name} = ~{true_name};")
    clear = sequential.get("clear")
    preset = sequential.get("preset")
    both_value = {"L": "1'b0", "H": "1'b1"}.get(sequential.get("clear_preset_var1"), "1'bx")
    branches = []
    if clear and preset:
        branches.append((f"({verilog(parse_expression(clear))}) && ({verilog(parse_expression(preset))})", both_value))
    if clear:
        branches.append((verilog(parse_expression(clear)), "1'b0"))
    if preset:
        branches.append((verilog(parse_expression(preset)), "1'b1"))

    if sequential["kind"] == "ff":
        clock = parse_expression(sequential["clocked_on"])
        if clock[0] == "var":
            events = [f"posedge {clock[1]}"]
        elif clock[0] == "not" and clock[1][0] == "var":
            events = [f"negedge {clock[1][1]}"]
        else:
            raise ValueError(f"clock {sequential['clocked_on']!r}")
        for index, (condition, _) in enumerate(branches[-2:] if clear and preset else branches):
            lines.append(f"  wire async_{index} = {condition};")
            events.append(f"posedge async_{index}")
        # The next state is a net, so the clock edge only copies it. An
        # expression inside the always block is three times slower in Icarus.
        next_state = f"next_{true_name}"
        lines.append(f"  wire {next_state} = {verilog(parse_expression(sequential['next_state']))};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {true_name} <= {value};")
            keyword = "else if"
        if branches:
            lines.append(f"    else {true_name} <= {next_state};")
        else:
            lines.append(f"    {true_name} <= {next_state};")
        lines.append("  end")
        return lines

    enable = verilog(parse_expression(sequential["enable"]))
    data = verilog(parse_expression(sequential["data_in"]))
    lines.append("  always @* begin")
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {true_name} <= {value};")
        keyword = "else if"
    lines.append(f"    {keyword} ({enable}) {true_name} <= {data};")
    lines.append("  end")
    return lines


def gate_lines(cell):
    """Integrated clock gate: the enable latch is open while the clock is low."""
    pins = cell["pins"]
    clock = [name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true"]
    enables = [name for name, pin in pins.items()
               if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
    if len(clock) != 1 or not enables:
        raise ValueError("clock gate pins not found")
    internal = [name for name, pin in pins.items() if pin.get("direction") == "internal"]
    state = internal[0] if internal else "IQ"
    return [
        f"  reg {state};",
        f"  always @* if (!{clock[0]}) {state} <= {' | '.join(enables)};",
    ]


def cell_model(name, cell):
    """Verilog text and the pin summary that the chain tracer reads."""
    if cell["unsupported"]:
        raise ValueError(f"groups {sorted(set(cell['unsupported']))}")
    pins = cell["pins"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    if any(info.get("direction") == "inout" for info in pins.values()):
        raise ValueError("inout pin")
    lines = port_header(name, outputs, inputs)

    gate = cell["attributes"].get("clock_gating_integrated_cell")
    if gate is not None:
        if gate != "latch_posedge_precontrol":
            raise ValueError(f"clock gate type {gate}")
        lines += gate_lines(cell)
    elif len(cell["sequential"]) > 1:
        raise ValueError("more than one state group")
    functions = {}
    for pin in outputs:
        text = pins[pin].get("function") or pins[pin].get("state_function")
        if text is None:
            raise ValueError(f"output {pin} has no function")
        functions[pin] = parse_expression(text)
    used = set().union(*(variables(function) for function in functions.values()))
    for sequential in cell["sequential"]:
        lines += sequential_lines(sequential, used)
    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog(functions[pin])};")
    lines.append("endmodule")

    summary = {"inputs": inputs, "outputs": outputs, "kind": "logic", "sequential": bool(cell["sequential"])}
    if not cell["sequential"] and gate is None and len(inputs) == 1 and len(outputs) == 1:
        function = functions[outputs[0]]
        values = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
        if values == [0, 1]:
            summary.update(kind="buffer", input=inputs[0], output=outputs[0])
        elif values == [1, 0]:
            summary.update(kind="inverter", input=inputs[0], output=outputs[0])
    if len(cell["sequential"]) == 1 and cell["sequential"][0]["kind"] == "ff" and {"SI", "SE"} <= set(inputs):
        summary.update(scan_summary(cell["sequential"][0], inputs, outputs, functions))
    return "\n".join(lines), summary


def scan_summary(sequential, inputs, outputs, functions):
    """Output polarity of a scan flop in shift, found by evaluating its functions."""
    next_state = parse_expression(sequential["next_state"])
    true_name, false_name = sequential["variables"]
    others = [pin for pin in inputs if pin not in ("SI", "SE")]
    if len(outputs) != 1:
        raise ValueError("scan flop without exactly one output")
    output = outputs[0]
    stored = {}
    for scan_bit in (0, 1):
        results = set()
        for pattern in range(1 << len(others)):
            values = {pin: (pattern >> index) & 1 for index, pin in enumerate(others)}
            values.update(SI=scan_bit, SE=1)
            state = evaluate(next_state, values)
            results.add(evaluate(functions[output], {true_name: state, false_name: 1 - state}))
        if len(results) != 1:
            raise ValueError("shift result depends on other inputs")
        stored[scan_bit] = results.pop()
    if stored[0] == stored[1]:
        raise ValueError("output does not follow SI")
    return {"kind": "scan", "output": output, "invert": stored[0] == 1}


def read_physical(path):
    """LEF macros without signal pins: taps, fillers and decaps."""
    macros = {}
    name = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = []
            elif name is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macros[name].append([pin, "SIGNAL"])
            elif words[0] == "USE" and pin is not None and macros[name]:
                macros[name][-1][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return {macro for macro, pins in macros.items()
            if all(use in ("POWER", "GROUND") for _, use in pins)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--skip", nargs="*", default=[], help="cells modeled elsewhere")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    skip = set(arguments.skip)
    models = []
    summaries = {}
    refused = {}
    for name in sorted(cells):
        if name in skip:
            continue
        try:
            text, summary = cell_model(name, cells[name])
        except (ValueError, KeyError) as error:
            refused[name] = str(error)
            continue
        models.append(text)
        summaries[name] = summary

    physical = set()
    for path in arguments.lef:
        physical |= read_physical(path)
    for name in sorted(physical - set(cells) - skip):
        models.append(f"module {name};\nendmodule")
        summaries[name] = {"inputs": [], "outputs": [], "kind": "physical"}

    with open(arguments.verilog, "w") as handle:
        handle.write("// Cell models written from the kit's Liberty functions and LEF\n\n")
        handle.write("\n\n".join(models) + "\n")
    with open(arguments.summary, "w") as handle:
        json.dump({"cells": summaries, "refused": refused}, handle, indent=1, sort_keys=True)
    print(f"scan_cells: {len(summaries)} models, {len(refused)} cells without a model")
    for name, reason in sorted(refused.items()):
        print(f"scan_cells: no model for {name}: {reason}")
    return 0 if summaries else 1


if __name__ == "__main__":
    sys.exit(main())

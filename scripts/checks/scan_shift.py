#!/usr/bin/env python3
"""Scan shift check of a gate-level pds_slice: trace every chain, then shift it in Icarus."""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOP = "pds_slice"
CHAIN_PORTS = [("scan_in", "scan_out", 8), ("stripe_scan_in", "stripe_scan_out", 2)]
POWER_PINS = ("VDD", "VSS")

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)",
    re.DOTALL,
)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif comment is not None:
            continue
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """One flat module: its ports, instances and assignments, by bit."""

    def __init__(self, path, top):
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.other_modules = []
        self._tokens = list(tokens(Path(path).read_text()))
        self._position = 0
        found = False
        while self._position < len(self._tokens):
            if self._peek() == ("name", "module"):
                self._take()
                name = self._take()[1]
                if name == top:
                    self._module()
                    found = True
                else:
                    self.other_modules.append(name)
                    self._skip_module()
            else:
                raise NetlistError(f"unexpected {self._peek()[1]!r} outside a module")
        if not found:
            raise NetlistError(f"no module {top}")

    def _peek(self):
        if self._position < len(self._tokens):
            return self._tokens[self._position]
        return (None, None)

    def _take(self, expected=None):
        token = self._peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r}")
        self._position += 1
        return token

    def _skip_module(self):
        while self._take()[1] != "endmodule":
            pass

    def _module(self):
        if self._peek()[1] == "(":
            while self._take()[1] != ")":
                pass
        self._take(";")
        while True:
            keyword = self._take()
            if keyword == ("name", "endmodule"):
                return
            if keyword[1] in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self._declaration(keyword[1])
            elif keyword[1] == "assign":
                self._assign()
            elif keyword[0] == "name":
                self._instances(keyword[1])
            else:
                raise NetlistError(f"unexpected {keyword[1]!r} in module body")

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._take("[")
        msb = int(self._take()[1])
        self._take(":")
        lsb = int(self._take()[1])
        self._take("]")
        return (msb, lsb)

    def _declaration(self, kind):
        if self._peek()[1] == "wire":
            self._take()
        bits = self._range()
        while True:
            name = self._take()[1]
            if bits is not None:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind
            if self._take()[1] == ";":
                return

    def _bits(self, name, bits):
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _reference(self):
        """A net expression as a list of bits, most significant first."""
        kind, value = self._peek()
        if value == "{":
            self._take()
            bits = []
            while True:
                bits += self._reference()
                if self._take()[1] == "}":
                    return bits
        if kind == "number":
            self._take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(.*)", value)
            if match is None:
                raise NetlistError(f"unsized constant {value}")
            width = int(match.group(1) or 32)
            return [f"const:{value}"] * width
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        self._take()
        if self._peek()[1] == "[":
            self._take()
            msb = int(self._take()[1])
            if self._peek()[1] == ":":
                self._take()
                lsb = int(self._take()[1])
                self._take("]")
                return self._bits(value, (msb, lsb))
            self._take("]")
            return [f"{value}[{msb}]"]
        if value in self.ranges:
            return self._bits(value, self.ranges[value])
        return [value]

    def _assign(self):
        while True:
            left = self._reference()
            self._take("=")
            right = self._reference()
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            self.assigns += list(zip(left, right))
            if self._take()[1] == ";":
                return

    def _instances(self, master):
        if self._peek()[1] == "#":
            self._take()
            self._take("(")
            depth = 1
            while depth:
                symbol = self._take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        while True:
            name = self._take()[1]
            self._take("(")
            pins = {}
            while self._peek()[1] != ")":
                self._take(".")
                pin = self._take()[1]
                self._take("(")
                pins[pin] = [] if self._peek()[1] == ")" else self._reference()
                self._take(")")
                if self._peek()[1] == ",":
                    self._take()
            self._take(")")
            if name in self.instances:
                raise NetlistError(f"instance {name} declared twice")
            self.instances[name] = (master, pins)
            if self._take()[1] == ";":
                return

    def port_bits(self, name):
        if name not in self.directions:
            return []
        if name in self.ranges:
            return self._bits(name, self.ranges[name])
        return [name]


def display(name):
    return name[1:] if name.startswith("\\") else name


def trace_chains(netlist, cells):
    """Each chain from its input port through SI and the flop outputs to a port.

    Returns the chains, the problems that leave a chain unknown, and the
    problems that the simulation can still run with.
    """
    problems = []
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for port, direction in netlist.directions.items():
        if direction == "input":
            for bit in netlist.port_bits(port):
                drivers[bit].append(f"port {bit}")
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell["outputs"]:
            for bit in pins.get(pin, []):
                drivers[bit].append(f"{display(instance)}/{pin}")
        followed = []
        if cell["kind"] in ("buffer", "inverter"):
            followed = [cell["input"]]
        elif cell["kind"] == "scan":
            followed = ["SI"]
        for pin in followed:
            for bit in pins.get(pin, []):
                loads[bit].append((instance, pin))
    aliases = defaultdict(list)
    for left, right in netlist.assigns:
        aliases[right].append(left)
        drivers[left].append(f"assign from {display(right)}")

    chains = []
    for in_port, out_port, width in CHAIN_PORTS:
        inputs = netlist.port_bits(in_port)
        outputs = netlist.port_bits(out_port)
        if len(inputs) != width or netlist.directions.get(in_port) != "input":
            problems.append(f"port {in_port} is not an input of {width} bits")
            continue
        if len(outputs) != width or netlist.directions.get(out_port) != "output":
            problems.append(f"port {out_port} is not an output of {width} bits")
            continue
        for index in range(width):
            chains.append((f"{in_port}[{index}]", f"{out_port}[{index}]"))
    scan_outputs = {end for _, end in chains}

    def output_net(instance, pin):
        bits = netlist.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def successors(start):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
        found = []
        queue = [(start, 0)]
        visited = {start}
        while queue:
            net, inversions = queue.pop()
            if net in scan_outputs:
                found.append(("port", net, inversions))
            for instance, pin in loads.get(net, []):
                cell = cells[netlist.instances[instance][0]]
                if cell["kind"] == "scan":
                    found.append(("flop", instance, inversions))
                    continue
                after = output_net(instance, cell["output"])
                if after is not None and after not in visited:
                    visited.add(after)
                    queue.append((after, inversions + (cell["kind"] == "inverter")))
            for after in aliases.get(net, []):
                if after not in visited:
                    visited.add(after)
                    queue.append((after, inversions))
        return found

    results = []
    on_chain = {}
    for start, end in chains:
        net = start
        flops = []
        inversions = 0
        while True:
            found = successors(net)
            if not found:
                last = f"flop {display(flops[-1])}" if flops else "the port"
                problems.append(f"chain {start} stops after {len(flops)} flops: {last} reaches no scan input "
                                f"and no scan output (net {display(net)})")
                break
            if len(found) > 1:
                targets = ", ".join(display(target) for _, target, _ in found[:4])
                problems.append(f"chain {start} branches after {len(flops)} flops at net {display(net)}: {targets}")
                break
            kind, target, inversions_on_wire = found[0]
            inversions += inversions_on_wire
            if kind == "port":
                if target != end:
                    problems.append(f"chain {start} reaches {target} in place of {end} after {len(flops)} flops")
                elif not flops:
                    problems.append(f"chain {start} reaches {end} through no flop")
                else:
                    results.append({"start": start, "end": end, "length": len(flops), "inversions": inversions,
                                    "first": display(flops[0]), "last": display(flops[-1]), "flops": flops})
                break
            if target in on_chain:
                problems.append(f"chain {start} runs into flop {display(target)}, already on chain {on_chain[target]}")
                break
            on_chain[target] = start
            flops.append(target)
            cell = cells[netlist.instances[target][0]]
            inversions += cell["invert"]
            net = output_net(target, cell["output"])
            if net is None:
                problems.append(f"chain {start} stops at flop {display(target)}: its {cell['output']} is unconnected")
                break

    # A second driver on a scan input or output fights the chain
    findings = []
    checked = [bit for flop in on_chain for bit in netlist.instances[flop][1].get("SI", [])]
    checked += sorted(scan_outputs)
    for net in checked:
        if len(drivers.get(net, [])) > 1:
            findings.append(f"net {display(net)} has {len(drivers[net])} drivers: {', '.join(drivers[net][:3])}")

    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if cells.get(master, {}).get("kind") == "scan"]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        listed = ", ".join(display(name) for name in sorted(off_chain)[:4])
        findings.append(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, such as {listed}")
    plain = sorted(display(name) for name, (master, _) in netlist.instances.items()
                   if cells.get(master, {}).get("sequential") and cells[master]["kind"] != "scan")
    return results, problems, findings, plain


def strip_power(text):
    """Instance power pins, which the macro and clock-gate models do not have."""
    pins = "|".join(POWER_PINS)
    text = re.sub(rf",\s*\.(?:{pins})\s*\([^()]*\)", "", text)
    return re.sub(rf"\(\s*\.(?:{pins})\s*\([^()]*\)\s*,?", "(", text)


def model_outputs(paths):
    """Output ports of each module in the own models."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            outputs = re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body, re.MULTILINE)
            modules[name] = outputs
    return modules


def run(arguments, say):
    netlist_path = Path(arguments.netlist)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not netlist_path.is_file():
        return [f"no netlist at {netlist_path}"], None

    summary = json.loads(Path(arguments.cells).read_text())
    cells = summary["cells"]
    for name, outputs in model_outputs(arguments.models).items():
        cells[name] = {"kind": "model", "outputs": outputs}

    start = time.monotonic()
    try:
        netlist = Netlist(netlist_path, TOP)
    except NetlistError as error:
        return [f"netlist {netlist_path} not read: {error}"], None
    masters = defaultdict(int)
    for master, _ in netlist.instances.values():
        masters[master] += 1
    say(f"netlist {netlist_path}: {len(netlist.instances)} instances of {len(masters)} cells, "
        f"read in {time.monotonic() - start:.1f} s")
    if netlist.other_modules:
        return [f"netlist is not flat: modules {', '.join(netlist.other_modules[:4])}"], None
    missing = sorted(master for master in masters if master not in cells)
    if missing:
        reasons = [f"{name} ({summary['refused'][name]})" if name in summary["refused"] else name
                   for name in missing[:6]]
        return [f"{len(missing)} cells have no simulation model: {', '.join(reasons)}"], None

    chains, problems, findings, plain = trace_chains(netlist, cells)
    for chain in chains:
        say(f"traced {chain['start']} -> {chain['end']}: {chain['length']} flops, {chain['inversions']} inversions, "
            f"first {chain['first']}, last {chain['last']}")
    say(f"flops off the chains: {len(plain)} ({', '.join(plain[:6])})")
    if problems:
        return problems + findings, None

    # Bench input: one "length invert" line a chain, core chains first
    order = {chain["start"]: chain for chain in chains}
    names = [f"{port}[{index}]" for port, _, width in CHAIN_PORTS for index in range(width)]
    chain_file = work / "chains.txt"
    chain_file.write_text("".join(f"{order[name]['length']} {order[name]['inversions'] % 2}\n" for name in names))

    text = netlist_path.read_text()
    if re.search(rf"\.(?:{'|'.join(POWER_PINS)})\s*\(", text):
        simulated = work / "netlist_unpowered.v"
        simulated.write_text(strip_power(text))
        say(f"power pins removed for simulation: {simulated}")
    else:
        simulated = netlist_path

    image = work / "scan_shift.vvp"
    build_log = work / "build.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", arguments.bench,
               arguments.library, *arguments.models, str(simulated)]
    start = time.monotonic()
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"simulation not built: {error}"], None
    build_log.write_text(built.stdout + built.stderr)
    say(f"iverilog: exit {built.returncode} in {time.monotonic() - start:.1f} s ({build_log})")
    complaints = [line for line in (built.stdout + built.stderr).splitlines() if line.strip()]
    if built.returncode != 0 or not image.is_file():
        return ["simulation not built: " + "; ".join(complaints[:3])], None
    if complaints:
        for line in complaints[:10]:
            say(f"iverilog: {line}")
        return [f"iverilog reported {len(complaints)} lines, see {build_log}"], None

    start = time.monotonic()
    command = ["vvp", "-n", str(image), f"+chains={chain_file}", f"+seed={arguments.seed}"]
    try:
        simulated_run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"simulation did not finish: {error}"], None
    seconds = time.monotonic() - start
    output = (simulated_run.stdout + simulated_run.stderr).splitlines()
    for line in output:
        say(f"bench: {line}")
    say(f"vvp: exit {simulated_run.returncode} in {seconds:.1f} s")

    problems = list(findings)
    known = re.compile(r"(chain |mismatch: |unknown: |SCAN SHIFT (PASS|FAIL)$|.*\$finish called)")
    unexpected = [line for line in output if line.strip() and not known.match(line)]
    if simulated_run.returncode != 0:
        problems.append(f"vvp exited with {simulated_run.returncode}")
    if unexpected:
        problems.append(f"bench printed {len(unexpected)} unexpected lines, such as {unexpected[0]!r}")
    if "SCAN SHIFT PASS" not in output:
        failing = [line.split(":")[0].removeprefix("chain ") for line in output
                   if line.startswith("chain ") and " 0 mismatches, 0 unknown" not in line and "bits checked" not in line]
        problems.append("bench verdict is not PASS" + (f", failing {', '.join(failing)}" if failing else ""))
    return problems, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell summary from scan_cells.py")
    parser.add_argument("--library", required=True, help="cell models from scan_cells.py")
    parser.add_argument("--models", nargs="*", default=[], help="own macro and clock-gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    log = open(arguments.log, "w")

    def say(line):
        print(line, flush=True)
        log.write(line + "\n")

    start = time.monotonic()
    try:
        problems, chains = run(arguments, say)
    except Exception as error:
        problems, chains = [f"check crashed: {type(error).__name__}: {error}"], None
    seconds = time.monotonic() - start

    if problems or not chains:
        for problem in problems[1:]:
            say(f"  {problem}")
        say(f"FAIL scan shift: {problems[0] if problems else 'no chain'} ({seconds:.0f} s, {arguments.netlist})")
        return 1
    lengths = " ".join(f"{chain['start']}={chain['length']}" for chain in chains)
    say(f"PASS scan shift: {len(chains)} chains, lengths {lengths} ({seconds:.0f} s, {arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Report of the three product rules on one layout (usage: rule_report.py --help)"""

import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys

RULES = [
    ("clock_trunk", "clock trunk wire below M6"),
    ("padding", "unpadded pin-dense cells"),
    ("reserved_tracks", "shapes on reserved M7 tracks"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="flow build folder (FLOW_BUILD)")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs for the DEF check")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stage_dir = os.path.join(args.build, args.stage)
    def_path = os.path.join(stage_dir, "pds_slice.def")
    odb_path = os.path.join(stage_dir, "pds_slice.odb")
    os.makedirs(stage_dir, exist_ok=True)
    environment = dict(os.environ, FLOW_BUILD=args.build, CHECK_STAGE=args.stage)
    commands = {
        "clock_trunk": [args.python, "scripts/checks/clock_trunk.py", def_path, *args.lef],
        "padding": [args.openroad, "-no_init", "-no_splash", "-exit", "scripts/checks/padding.tcl"],
        "reserved_tracks": [args.openroad, "-no_init", "-no_splash", "-exit", "scripts/checks/reserved_tracks.tcl"],
    }

    # The checks run side by side, one thread each
    running = {}
    for name, _ in RULES:
        log = open(os.path.join(stage_dir, f"rule_{name}.log"), "w")
        process = subprocess.Popen(commands[name], stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        running[name] = (process, log)

    rows = []
    failed = []
    for name, rule in RULES:
        process, log = running[name]
        try:
            code = process.wait(timeout=args.timeout)
            note = f"exit {code}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
            note = f"timed out after {args.timeout} s"
        log.close()
        text = open(log.name, errors="replace").read()
        verdicts = re.findall(rf"^(PASS|FAIL) {name}: (.*)$", text, re.M)
        if not verdicts:
            verdict, figure = "FAIL", f"no verdict ({note}, {log.name})"
        elif code != 0 and all(found == "PASS" for found, _ in verdicts):
            verdict, figure = "FAIL", f"{verdicts[-1][1]}, but {note} ({log.name})"
        else:
            verdict = "FAIL" if any(found == "FAIL" for found, _ in verdicts) else "PASS"
            figure = "; ".join(found_figure for found, found_figure in verdicts if found == verdict)
        if verdict != "PASS":
            failed.append(name)
        rows.append((rule, name, verdict, figure))

    layout = [f"database {odb_path}"]
    for path in (odb_path, def_path):
        layout.append(f"{os.path.basename(path)} sha256 {digest(path)[:16]}" if os.path.isfile(path)
                      else f"{os.path.basename(path)} missing")
    lines = [f"Product rules of pds_slice, {args.stage} layout", ", ".join(layout), ""]
    widths = [max(len(row[column]) for row in rows + [("rule", "check", "verdict", "")]) for column in range(3)]
    for row in [("rule", "check", "verdict", "figure")] + rows:
        lines.append("  ".join(row[column].ljust(widths[column]) for column in range(3)) + "  " + row[3])
    lines.append("")
    if failed:
        lines.append(f"RULES FAIL: {len(failed)} of {len(rows)} rules broken or unchecked ({', '.join(failed)})")
    else:
        lines.append(f"RULES PASS: {len(rows)} of {len(rows)} rules hold")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Summary of a full sign-off run and the own checks (usage: signoff_summary.py REPORT LOG...)"""

import json
import re
import sys


def main():
    if len(sys.argv) < 2:
        print("FAIL summary: usage: signoff_summary.py REPORT LOG...")
        return 1
    failed = False
    lines = []

    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        print(f"FAIL summary: cannot read {sys.argv[1]}: {error}")
        return 1

    lines.append(f"signoff {report.get('version', '?')}: SIGNOFF {report.get('verdict', '?')}")
    lines.append("")
    lines.append("| check | status | failed items |")
    lines.append("|---|---|---|")
    for name, check in sorted(report.get("checks", {}).items()):
        status = check.get("status", "?")
        misses = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a", "na")]
        shown = "; ".join(f"{item.get('name')}: {item.get('text', '')}" for item in misses[:3])
        if len(misses) > 3:
            shown += f"; and {len(misses) - 3} more"
        lines.append(f"| {name} | {status} | {shown} |")
    if report.get("not_run"):
        lines.append("")
        lines.append(f"not run: {', '.join(map(str, report['not_run']))}")

    lines.append("")
    lines.append("| figure | value |")
    lines.append("|---|---|")
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"| {name} | {value} |")

    lines.append("")
    lines.append("| own check | verdict |")
    lines.append("|---|---|")
    for path in sys.argv[2:]:
        try:
            text = open(path).read()
        except OSError:
            lines.append(f"| {path} | FAIL: no log |")
            failed = True
            continue
        verdicts = re.findall(r"^(?:PASS|FAIL)\b.*$", text, re.M)
        if not verdicts:
            lines.append(f"| {path} | FAIL: no verdict |")
            failed = True
            continue
        for verdict in verdicts:
            lines.append(f"| {path} | {verdict.replace('|', '/')} |")
            if verdict.startswith("FAIL"):
                failed = True

    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

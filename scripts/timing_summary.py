#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilisation, Fmax and hold per clock. Exits 1 on any miss."""
import collections
import json
import os
import re
import sys


def parse(log):
    """Routed Fmax, target and verdict per clock, hold slacks per clock, and the hold count."""
    fmax = {}
    for clock, achieved, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
        fmax[clock] = (float(achieved), float(target), verdict)
    if not fmax:
        sys.exit("log gives no Fmax for any clock")

    hold_count = 0
    match = re.search(r"(\d+) Hold/min time violations", log)
    if match:
        hold_count = int(match.group(1))
    holds = collections.defaultdict(list)
    for block in re.split(r"\n(?=Warning: Hold/min time violation)", log)[1:]:
        clock = re.match(r"Warning: Hold/min time violation for clock '(?:pos|neg)edge ([^']+)'", block).group(1)
        slack = re.search(r"hold\s+[-\d.]+\s+([-\d.]+)", block)
        if not slack:
            sys.exit(f"hold violation on {clock} without a slack line")
        holds[clock].append(float(slack.group(1)))
    if hold_count and not holds:
        sys.exit("log counts hold violations but lists none")
    return fmax, holds, hold_count


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    log = open(log_path).read()
    utilisation(report_path)
    fmax, holds, hold_count = parse(log)

    print(f"{'clock':30} {'achieved':>8} {'target':>7}  setup   hold")
    failed = hold_count > 0
    for clock, (achieved, target, verdict) in sorted(fmax.items()):
        failed |= verdict != "PASS"
        hold = f"{len(holds[clock])} shown, worst {min(holds[clock]):.2f} ns" if holds[clock] else "none shown"
        print(f"{clock[:30]:30} {achieved:8.2f} {target:7.2f}  {'met   ' if verdict == 'PASS' else 'MISSED'} {hold}")
    print()
    print(f"hold violations: {hold_count}")
    sys.exit(1 if failed else 0)


def utilisation(report_path):
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        if "utilization" not in report:
            sys.exit("report has no utilization section")
        print("resource        used / available")
        for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO",
                    "DCCA", "ECLKSYNCB", "CLKDIVF", "IDDRX2F", "ODDRX2F", "DELAYF"):
            entry = report["utilization"].get(bel)
            if entry:
                print(f"{bel:15} {entry['used']:6} / {entry['available']}")
        print()
    else:
        print(f"no report at {report_path}, so no utilisation (the run stopped before writing it)")
        print()


if __name__ == "__main__":
    main()

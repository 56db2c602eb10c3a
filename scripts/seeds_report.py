#!/usr/bin/env python3
"""Fmax and hold of every seed of a place-and-route round, side by side.

Exits 1 unless the committed seed and at least one other seed routed and met every
clock with no hold violation.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_summary import parse  # noqa: E402


def seed_result(folder):
    log_path = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log_path):
        return None, "no log"
    log = open(log_path).read()
    stdout_path = os.path.join(folder, "stdout.txt")
    stdout = open(stdout_path).read() if os.path.exists(stdout_path) else ""
    if "Max frequency for clock" not in log:
        return None, "stopped before timing"
    if "pnr: clock globals differ" in stdout:
        return parse(log), "wrong globals"
    if "route_audit: unrouted" in stdout:
        return parse(log), "unrouted nets"
    if not re.search(r"Routing complete|Router2 time|Router1 time", log) and "Program finished normally" not in log:
        return parse(log), "routing not finished"
    if not os.path.exists(os.path.join(folder, "vpkt.bit")):
        return parse(log), "not packed"
    return parse(log), "packed"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: seeds_report.py PNR_DIR COMMITTED_SEED")
    top, committed = sys.argv[1], sys.argv[2]
    seeds = sorted((name for name in os.listdir(top) if re.fullmatch(r"seed\d+", name)),
                   key=lambda name: int(name[4:]))
    if f"seed{committed}" not in seeds:
        sys.exit(f"no run of the committed seed {committed} in {top}")

    results = {seed: seed_result(os.path.join(top, seed)) for seed in seeds}
    clocks = sorted({clock for parsed, _ in results.values() if parsed for clock in parsed[0]})
    print(f"{'clock':24} {'target':>7} " + " ".join(f"{seed:>10}" for seed in seeds))
    for clock in clocks:
        target = next(parsed[0][clock][1] for parsed, _ in results.values() if parsed and clock in parsed[0])
        cells = []
        for seed in seeds:
            parsed = results[seed][0]
            if not parsed or clock not in parsed[0]:
                cells.append(f"{'-':>10}")
                continue
            achieved, _, verdict = parsed[0][clock]
            cells.append(f"{achieved:9.2f}{' ' if verdict == 'PASS' else '*'}")
        print(f"{clock[:24]:24} {target:7.2f} " + " ".join(cells))
    print(f"{'hold violations':32} " + " ".join(
        f"{results[seed][0][2] if results[seed][0] else '-':>10}" for seed in seeds))
    print(f"{'state':32} " + " ".join(f"{results[seed][1][:10]:>10}" for seed in seeds))
    print("(* marks a missed clock)")

    def clean(seed):
        parsed, state = results[seed]
        return (parsed is not None and state == "packed" and parsed[2] == 0
                and all(verdict == "PASS" for _, _, verdict in parsed[0].values()))

    others = [seed for seed in seeds if seed != f"seed{committed}" and clean(seed)]
    ok = clean(f"seed{committed}") and others
    print(f"committed seed {committed}: {'met' if clean(f'seed{committed}') else 'not met'}; "
          f"other seeds met: {', '.join(others) if others else 'none'}")
    sys.exit(0 if ok else 1)


main()

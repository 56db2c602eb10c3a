#!/usr/bin/env python3
"""Checks the packed image for the PLL dynamic phase setting of each PLL."""
import argparse
import gzip
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# PLLs whose CLKOS the phase steppers move (cards 1 and 3). Every other PLL must keep
# DPHASE_SOURCE at its default, DISABLED, which ecpunpack does not print.
STEPPED = re.compile(r"^card[13]_io\.")


def corner(row, column):
    return ("upper" if row < 48 else "lower") + (" left" if column < 63 else " right")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=Path, required=True, help="bitstream packed by ecppack")
    parser.add_argument("--routed", type=Path, required=True, help="routed.json.gz of the same run")
    args = parser.parse_args()
    for path in (args.bit, args.routed):
        if not path.is_file():
            sys.exit(f"pll_phase_check: {path} is missing")

    placed = {}
    for name, cell in json.load(gzip.open(args.routed))["cells"].items():
        if cell["type"] == "EHXPLLL":
            if cell["loc"] is None:
                sys.exit(f"pll_phase_check: {name} is not placed")
            x, y = cell["loc"][:2]
            placed[corner(y, x)] = name
    if not placed:
        sys.exit("pll_phase_check: no EHXPLLL in the routed netlist")

    with tempfile.TemporaryDirectory() as work:
        text = Path(work) / "unpacked.config"
        result = subprocess.run(["ecpunpack", str(args.bit), str(text)], capture_output=True, text=True)
        if result.returncode != 0 or not text.is_file():
            sys.exit("pll_phase_check: ecpunpack failed\n" + result.stderr[-2000:])
        lines = text.read_text().splitlines()

    pll_modes = 0
    enabled = set()
    tile = None
    for line in lines:
        found = re.match(r"\.tile MIB_R(\d+)C(\d+):", line)
        if found:
            tile = (int(found.group(1)), int(found.group(2)))
        elif line.startswith("."):
            tile = None
        if line.strip() == "enum: MODE EHXPLLL":
            pll_modes += 1
        if line.strip() == "enum: DPHASE_SOURCE ENABLED":
            if tile is None:
                sys.exit("pll_phase_check: DPHASE_SOURCE outside a MIB tile")
            enabled.add(corner(*tile))
    if pll_modes != len(placed):
        sys.exit(f"pll_phase_check: {pll_modes} PLL tiles in EHXPLLL mode in the image, {len(placed)} PLLs placed")

    faults = 0
    for where, name in sorted(placed.items()):
        want = bool(STEPPED.match(name))
        have = where in enabled
        state = "ENABLED" if have else "DISABLED"
        print(f"{name:28s} {where:12s} DPHASE_SOURCE {state}")
        if want != have:
            print(f"pll_phase_check: {name} has DPHASE_SOURCE {state}, "
                  f"{'ENABLED' if want else 'DISABLED'} expected")
            faults += 1
    for where in sorted(enabled - set(placed)):
        print(f"pll_phase_check: DPHASE_SOURCE ENABLED at the {where} corner, where no PLL is placed")
        faults += 1
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

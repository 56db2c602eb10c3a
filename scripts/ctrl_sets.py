#!/usr/bin/env python3
"""List the registers whose clock enable and synchronous reset go into their D logic.

Usage: ctrl_sets.py FLOPS_JSON SELECT_OUT [LIMIT]

FLOPS_JSON is Yosys's write_json of the design at synth_ecp5's map_ffs label with
only the register cells kept. Registers are grouped by control set (clock, reset
kind and net, enable net, with polarities). A group of LIMIT registers or fewer
(default 4) that uses a synchronous reset or an enable is written to SELECT_OUT in
the format of select -write, so that dfflegalize can fold both into the D input.
Registers on a wire with the keep attribute (synchronizer stages, reset copies)
are never listed, so no logic is put in front of a synchronizer.
"""
import collections
import json
import re
import sys

# Yosys fine register cells: ports that make up the control set
CELL = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|SR)_([PN01]*)_$")


def control_set(kind, polarity, ports):
    clock = ("C", polarity[0], tuple(ports["C"])) if "C" in ports else ("latch",)
    reset = enable = None
    if kind in ("SDFF", "SDFFE", "SDFFCE"):
        reset = ("sync", polarity[1:3], tuple(ports["R"]))
    elif kind in ("DFF", "DFFE") and len(polarity) >= 3:
        reset = ("async", polarity[1:3], tuple(ports["R"]))
    elif kind not in ("DFF", "DFFE"):
        reset = ("other",) + tuple(tuple(ports[p]) for p in sorted(ports) if p not in ("C", "D", "Q", "E"))
    if "E" in ports:
        enable = (kind == "SDFFCE", polarity[-1], tuple(ports["E"]))
    return clock, reset, enable


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    limit = int(sys.argv[3]) if len(sys.argv) == 4 else 4
    design = json.load(open(sys.argv[1]))
    listed = []
    total = groups_small = 0
    for module_name, module in design["modules"].items():
        kept_bits = set()
        for net in module["netnames"].values():
            if "keep" in net.get("attributes", {}):
                kept_bits.update(b for b in net["bits"] if isinstance(b, int))
        groups = collections.defaultdict(list)
        for name, cell in module["cells"].items():
            match = CELL.match(cell["type"])
            if not match:
                sys.exit(f"ctrl_sets: unexpected cell {name} of type {cell['type']} in {module_name}")
            kind, polarity = match.groups()
            ports = cell["connections"]
            key = control_set(kind, polarity, ports)
            foldable = key[1] is not None and key[1][0] == "sync" or key[2] is not None
            if kind in ("DFFSR", "DFFSRE", "ALDFF", "ALDFFE", "DLATCH", "SR"):
                foldable = False
            if any(b in kept_bits for b in ports["Q"] if isinstance(b, int)):
                foldable = False
            groups[key].append((name, foldable))
            total += 1
        for members in groups.values():
            if len(members) > limit:
                continue
            groups_small += 1
            listed += [f"{module_name}/{name}" for name, foldable in members if foldable]
    with open(sys.argv[2], "w") as out:
        out.write("".join(line + "\n" for line in listed))
    print(f"ctrl_sets: {total} registers, {groups_small} control sets of {limit} or fewer, "
          f"{len(listed)} registers folded")


if __name__ == "__main__":
    main()

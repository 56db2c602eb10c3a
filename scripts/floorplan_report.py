#!/usr/bin/env python3
"""Print the floorplan, clock resource and pad path tables of routed seed folders."""
import argparse
import ast
import collections
import csv
import gzip
import json
import os
import re
import sys

ROWS = (22, 46, 70, 82)
GEARING_OUTPUTS = re.compile(r"RXDATA\d")


class ReportError(Exception):
    pass


def units_of_dump():
    # The unit prefixes are taken from the placement dump, so both name a cell alike.
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placement_dump.py")
    for node in ast.parse(open(path).read()).body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "UNITS" for target in node.targets):
            return ast.literal_eval(node.value)
    raise ReportError("no UNITS list in %s" % path)


def unit_of(name, units):
    return next((label for prefix, label in units if name.startswith(prefix)), "other")


def need(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    return path


def middle(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def load(folder):
    status = open(need(folder, "status")).read().strip()
    with gzip.open(need(folder, "routed.json.gz"), "rt") as stream:
        routed = json.load(stream)
    delays = json.load(open(need(folder, "route_delays.json")))
    report = json.load(open(need(folder, "report.json")))
    placement = list(csv.DictReader(open(need(folder, "placement.csv"))))
    if delays.get("faults"):
        raise ReportError("%s: route_delays.json records faults: %s" % (folder, delays["faults"]))
    if delays.get("netlist_sha256") != routed.get("netlist_sha256"):
        raise ReportError("%s: route_delays.json and routed.json.gz name different netlists" % folder)
    globals_path = os.path.join(folder, "globals_routed.txt")
    globals_routed = {}
    if os.path.isfile(globals_path):
        for line in open(globals_path):
            net, number = line.split()
            globals_routed[net] = int(number)
    return {"folder": folder, "status": status, "routed": routed, "delays": delays, "report": report,
            "placement": placement, "globals": globals_routed}


# UNITS
def unit_table(seed, units):
    positions = collections.defaultdict(list)
    for row in seed["placement"]:
        positions[row["unit"]].append((int(row["x"]), int(row["y"]), int(row["cells"])))

    # the dump and the routed netlist must agree cell for cell
    placed = collections.Counter(unit_of(name, units) for name, cell in seed["routed"]["cells"].items()
                                 if cell["loc"] is not None)
    dumped = {unit: sum(count for _, _, count in cells) for unit, cells in positions.items()}
    if dict(placed) != dumped:
        differ = sorted(unit for unit in set(placed) | set(dumped) if placed.get(unit) != dumped.get(unit))
        raise ReportError("placement.csv and routed.json.gz disagree on the cells of %s" % ", ".join(differ))

    print("UNITS (placed cells, middle 80% of x and y, median in parentheses)")
    print("%-12s %7s  %-18s %-18s" % ("unit", "cells", "x", "y"))
    for _, label in units:
        cells = positions.get(label)
        if not cells:
            raise ReportError("unit %s has no placed cells" % label)
        xs = sorted(x for x, _, count in cells for _ in range(count))
        ys = sorted(y for _, y, count in cells for _ in range(count))
        print("%-12s %7s  %-18s %-18s" % (
            label, format(len(xs), ","),
            "%d to %d (%d)" % (middle(xs, 0.1), middle(xs, 0.9), middle(xs, 0.5)),
            "%d to %d (%d)" % (middle(ys, 0.1), middle(ys, 0.9), middle(ys, 0.5))))
    other = sum(count for _, _, count in positions.get("other", []))
    print("%-12s %7s  (I/O, clocks and top-level cells)" % ("other", format(other, ",")))
    print()


# BLOCK RAM
def block_rams(seed):
    blocks = []
    for name, cell in seed["routed"]["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        x, y = cell["loc"][:2]
        if y not in ROWS:
            raise ReportError("block RAM %s at x %d, y %d is off the four rows" % (name, x, y))
        blocks.append((name, x, y))
    return blocks


def group_of(name):
    # memory name without its tile numbers, array indices and wrapper levels
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")]
    parts = [part for part in parts if not part.isdigit() and part not in ("ram", "block", "block_ram")]
    return ".".join(parts)


def ram_tables(seeds):
    print("BLOCK RAM PER ROW")
    print("%-8s" % "row (y)" + "".join("%12s" % os.path.basename(seed["folder"].rstrip("/")) for seed in seeds))
    per_seed = [collections.Counter(y for _, _, y in block_rams(seed)) for seed in seeds]
    for row in ROWS:
        print("%-8d" % row + "".join("%12d" % counts[row] for counts in per_seed))
    print("%-8s" % "total" + "".join("%12d" % sum(counts.values()) for counts in per_seed))
    print()

    blocks = block_rams(seeds[0])
    store = collections.defaultdict(list)
    others = collections.defaultdict(list)
    for name, x, y in blocks:
        match = re.match(r"core\.store\.partition\[(\d+)\]", name)
        if match:
            store[int(match.group(1))].append((x, y))
        else:
            others[group_of(name)].append((x, y))

    def spread(places):
        parts = []
        for row in ROWS:
            xs = sorted(x for x, y in places if y == row)
            if xs:
                parts.append("y %d: %d at x %d to %d" % (row, len(xs), xs[0], xs[-1]))
        return ", ".join(parts)

    print("STORE BLOCKS BY PARTITION (%s)" % os.path.basename(seeds[0]["folder"].rstrip("/")))
    for partition in sorted(store):
        print("partition %d  %3d  %s" % (partition, len(store[partition]), spread(store[partition])))
    xs = sorted(x for places in store.values() for x, _ in places)
    if xs:
        print("store x range %d to %d" % (xs[0], xs[-1]))
    print()
    print("OTHER BLOCKS BY UNIT")
    for group in sorted(others):
        print("%-40s %3d  %s" % (group, len(others[group]), spread(others[group])))
    print("%-40s %3d" % ("total", sum(len(places) for places in others.values())))
    print()


# CLOCK RESOURCES
def site(cell):
    x, y, z = cell["loc"]
    kind = cell["type"]
    if kind == "EHXPLLL":
        return "X%d/Y%d/EHXPLL_%s%s" % (x, y, "U" if y < 48 else "L", "L" if x < 63 else "R")
    if kind == "DCCA":
        side = "T" if y == 0 else "B" if y == 95 else "L" if x < 63 else "R"
        return "X%d/Y%d/%sDCC%d" % (x, y, side, z)
    if kind == "CLKDIVF":
        return "X%d/Y%d/CLKDIV%d" % (x, y, z)
    return "X%d/Y%d, z %d" % (x, y, z)


def net_of(cell, port):
    entry = cell["ports"].get(port)
    return entry[0] if entry else "-"


def route_to(routed, net, cell_name, port):
    for user, user_port, delay in routed["nets"].get(net, {}).get("users", []):
        if user == cell_name and user_port == port:
            return delay
    return None


def clock_tables(seed):
    routed = seed["routed"]
    cells = routed["cells"]
    print("CLOCK RESOURCES")
    for kind in ("EHXPLLL", "DCCA", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS"):
        for name, cell in sorted(cells.items(), key=lambda item: (item[1]["loc"] or [0, 0, 0])):
            if cell["type"] != kind:
                continue
            if kind == "EHXPLLL":
                params = cell["params"]
                phase = int(params.get("CLKOS_CPHASE", "0"), 2) - (int(params.get("CLKOS_DIV", "1"), 2) - 1)
                steps = 8 * phase + int(params.get("CLKOS_FPHASE", "0"), 2)
                reference = net_of(cell, "CLKI")
                delay = route_to(routed, reference, name, "CLKI")
                print("%-12s %-22s %-42s ref %s (%s ns), CLKOS +%d eighths, DPHASE_SOURCE %s" % (
                    kind, site(cell), name, reference, "-" if delay is None else "%.2f" % delay, steps,
                    params.get("DPHASE_SOURCE", "DISABLED")))
            elif kind == "DCCA":
                clock = net_of(cell, "CLKO")
                print("%-12s %-22s %-42s global %s" % (kind, site(cell), clock, seed["globals"].get(clock, "-")))
            else:
                output = net_of(cell, "CDIVX") if kind == "CLKDIVF" else net_of(cell, "ECLKO") \
                    if kind == "ECLKSYNCB" else net_of(cell, "ECSOUT")
                print("%-12s %-22s %-42s %s" % (kind, site(cell), name, output))
    usage = seed["report"].get("utilization", {})
    print("used: " + ", ".join("%s %s of %s" % (kind, usage[kind]["used"], usage[kind]["available"])
                               for kind in ("EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DP16KD",
                                            "TRELLIS_COMB") if kind in usage))
    print()


# TIMING
def timing_tables(seed):
    report = seed["report"]
    print("FMAX (report.json, status %s)" % seed["status"])
    log = os.path.join(seed["folder"], "nextpnr.log")
    if os.path.isfile(log):
        for line in open(log):
            if "Router1 time" in line or "Router2 time" in line:
                print(line.replace("Info:", "").strip())
    for clock, figures in sorted(report["fmax"].items()):
        verdict = "met" if figures["achieved"] >= figures["constraint"] else "MISSED"
        print("%-12s %8.2f  target %7.2f  %s" % (clock, figures["achieved"], figures["constraint"], verdict))
    print()

    print("PATHS AT THE PADS AND THE SPI CLOCK (report.json, no input or output buffer)")
    for path in report["critical_paths"]:
        steps = path["path"]
        start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
        at_pad = "$tr_io" in start or "$tr_io" in end
        spi_edges = path["from"] == "posedge clk_spi" and path["to"] == "negedge clk_spi"
        if not (at_pad or spi_edges):
            continue
        total = sum(step["delay"] for step in steps)
        route = sum(step["delay"] for step in steps if step["type"] == "routing")
        final = steps[-1]["delay"] if steps[-1]["type"] == "setup" else 0.0
        print("%-17s -> %-17s %6.2f ns (route %.2f, setup or recovery %.2f)  %s -> %s" % (
            path["from"], path["to"], total, route, final, start[:48], end[:56]))
        if path["from"] == "negedge clk_spi" and "$tr_io" in end:
            last_lut = max(index for index, step in enumerate(steps) if step["type"] == "logic")
            clock_out = sum(step["delay"] for step in steps if step["type"] == "clk-to-q")
            into_lut = sum(step["delay"] for step in steps[:last_lut + 1]) - clock_out
            print("%41s clock to output %.2f, to the output LUT %.2f, from it to the pad %.2f" % (
                "", clock_out, into_lut, total - clock_out - into_lut))
    print()

    routed = seed["routed"]
    worst = {}
    for net in routed["nets"].values():
        driver = net["driver"]
        if driver and routed["cells"].get(driver[0], {}).get("type") == "IOLOGIC" \
                and GEARING_OUTPUTS.fullmatch(driver[1]):
            card = driver[0].split("_lane")[0]
            for user, _, delay in net["users"]:
                if card not in worst or delay > worst[card][0]:
                    worst[card] = (delay, driver[0], user)
    print("WORST ROUTE FROM AN IDDRX2F OUTPUT (routed.json.gz)")
    for card in sorted(worst):
        delay, source, user = worst[card]
        print("%-8s %.2f ns  %s at x %d, y %d -> %s at x %d, y %d" % (
            card, delay, source, *routed["cells"][source]["loc"][:2], user[:50], *routed["cells"][user]["loc"][:2]))
    print()


def pad_tables(seed):
    pads = seed["delays"]["pads"]
    print("PAD PATHS (route_delays.json, inputs with their buffer, outputs to the buffer)")
    print("%-16s %-4s %-9s %6s %7s %7s %5s  %s" % ("port", "dir", "standard", "buffer", "early", "late", "regs",
                                                  "worst capture or launch clock"))
    insertion = collections.defaultdict(set)
    for port in sorted(pads, key=lambda name: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", name)]):
        entry = pads[port]
        if entry["direction"] == "in":
            worst = entry["worst"][0]
            for capture in entry["worst"]:
                if capture["clock_insertion"] is not None:
                    insertion[capture["clock"]].add(capture["clock_insertion"])
            print("%-16s %-4s %-9s %6.3f %7.3f %7.3f %5d  %s (%s)" % (
                port, "in", entry["io_type"], entry["pad_buffer"], entry["early"], entry["late"],
                entry["registers"], worst["cell"][:60], worst["clock"]))
        else:
            for path in entry["paths"]:
                for value in (path["clock_insertion_min"], path["clock_insertion_max"]):
                    if value is not None:
                        for clock in path["clocks"]:
                            insertion[clock].add(value)
                print("%-16s %-4s %-9s %6.3f %7.3f %7.3f %5d  %s" % (
                    port, "out", entry["io_type"], entry["pad_buffer"], path["early"], path["late"],
                    path["registers"], ", ".join(path["clocks"])))
    print()

    print("CLOCK ARRIVAL THAT NEXTPNR GIVES THE PAD REGISTERS")
    for clock in sorted(insertion):
        values = sorted(insertion[clock])
        print("%-14s %.3f to %.3f ns" % (clock, values[0], values[-1]))
    print()

    print("SPI TOGGLES AT THEIR FIRST STAGE (route_delays.json, clock to output included)")
    found = False
    for label, pattern in (("request", "spi.request_synchronizer.sync_stage0"),
                           ("response", "spi.response_synchronizer.sync_stage0")):
        late = [crossing["late"] for crossing in seed["delays"]["crossings"]
                if pattern in crossing["to_cell"] and crossing["to_pin"] in ("M", "DI")
                and crossing["late"] is not None and "async" not in crossing["from"]]
        if late:
            found = True
            print("%-9s %.3f ns (%d bits)" % (label, max(late), len(late)))
    if not found:
        raise ReportError("no SPI toggle crossing in route_delays.json")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="seed folders of one run, the first is reported in full")
    args = parser.parse_args()
    try:
        units = units_of_dump()
        seeds = [load(folder) for folder in args.folders]
        first = seeds[0]
        print("SEED %s, netlist %s" % (first["folder"], first["routed"]["netlist_sha256"][:12]))
        print()
        timing_tables(first)
        unit_table(first, units)
        ram_tables(seeds)
        clock_tables(first)
        pad_tables(first)
    except ReportError as error:
        print("floorplan_report: FAIL: %s" % error, file=sys.stderr)
        return 2
    except (KeyError, ValueError, IndexError, TypeError) as error:
        print("floorplan_report: FAIL: unreadable seed folder: %s: %s" % (type(error).__name__, error),
              file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

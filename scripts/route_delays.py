import argparse
import gzip
import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import cdc_check  # noqa: E402

# PAD BUFFER DELAYS
# Worst corner of the Trellis speed 8 data, in ns. LVDS25E has no entry, so the
# LVCMOS25 driver that it is built from is used for it.
PAD_IN = {"LVCMOS33": 0.970, "LVCMOS25": 0.876, "LVDS": 0.437}
PAD_OUT = {"LVCMOS33": 2.193, "LVCMOS25": 1.766, "LVDS": 0.959, "LVDS25E": 1.766}


def snapshot_from_context(context):
    cells = {}
    for name, cell in context.cells:
        ports = {}
        for port_name, port in cell.ports:
            if port.net is not None:
                ports[port_name] = [port.net.name, int(port.type)]
        params = {}
        for key, value in cell.params:
            params[key] = str(value)
        attrs = {}
        for key, value in cell.attrs:
            if key in ("IO_TYPE", "LOC"):
                attrs[key] = str(value)
        location = None
        if cell.bel is not None:
            place = context.getBelLocation(cell.bel)
            location = [place.x, place.y, place.z]
        cells[name] = {"type": cell.type, "loc": location, "params": params, "attrs": attrs, "ports": ports}
    nets = {}
    for name, net in context.nets:
        users = []
        for user in net.users:
            users.append([user.cell.name, user.port, context.getDelayNS(context.getNetinfoRouteDelay(net, user))])
        driver = [net.driver.cell.name, net.driver.port] if net.driver.cell is not None else None
        nets[name] = {"driver": driver, "users": users}
    return {"cells": cells, "nets": nets}


# CLOCK INSERTION
def clock_insertion(netlist, cell_name, pin, cache):
    # routed delay from the clock source to a clock pin, through the buffers
    key = (cell_name, pin)
    if key in cache:
        return cache[key]
    total = netlist["arc_delay"].get(key, 0.0)
    net = netlist["cells"][cell_name]["pins"][pin][0]
    driver = netlist["drivers"].get(net)
    if net in netlist["port_of_net"]:
        total += pad_in_delay(netlist, netlist["port_of_net"][net])
    elif driver is not None:
        model = netlist["models"][driver[0]]
        action = model.clock_out.get(driver[1])
        if action is not None and action[0] == "buffer":
            total += clock_insertion(netlist, driver[0], action[1], cache)
    cache[key] = total
    return total


def pad_cell(netlist, port):
    for name, cell in netlist["cells"].items():
        if cell["type"] == "TRELLIS_IO" and cell["pins"].get("B", (None,))[0] == port:
            return cell
    raise cdc_check.CheckError("no pad cell for port %s" % port)


def pad_in_delay(netlist, port):
    kind = pad_cell(netlist, port)["attrs"].get("IO_TYPE", "")
    if kind not in PAD_IN:
        raise cdc_check.CheckError("no input buffer delay for %s (%s)" % (port, kind))
    return PAD_IN[kind]


def launch_clock_pin(netlist, cell_name, pin):
    model = netlist["models"][cell_name]
    return model.launch.get(pin)


# CROSSINGS
def crossing_delays(routed, clock_path):
    clocks, sources, inputs, outputs = cdc_check.read_clocks(clock_path)
    crossings, points, cache = cdc_check.find_crossings(routed, sources, inputs, clocks, outputs)

    # each launch is offset by its own clock insertion for the skew figures
    insertion = {}
    offsets = {}
    for net, (clock, source, pin) in points.items():
        if source.startswith("port:"):
            continue
        clock_pin = launch_clock_pin(routed, source, pin)
        if clock_pin and not clock_pin.startswith("@") and clock_pin in routed["cells"][source]["pins"]:
            offsets[source] = clock_insertion(routed, source, clock_pin, insertion)
    reach = cdc_check.propagate(routed, points)

    def group(clock):
        return clocks[clock]["group"]
    memo = {}
    results = []
    for crossing in crossings:
        record = {"to_cell": crossing["to_cell"], "to_pin": crossing["to_pin"], "to": crossing["to"],
                  "from": crossing["from"], "levels": crossing["levels"], "late": crossing["late"],
                  "early": crossing["early"]}
        # an output port has no capture cell here, and its clock insertion is outside the chip
        cell = routed["cells"].get(crossing["to_cell"], {"type": "port", "pins": {}})
        if crossing["late"] is not None:
            net = crossing["net"]
            source_group = group(crossing["from"][0])
            relative = cdc_check.arrivals(routed, net, source_group, points, reach, memo, group, offsets)
            capture = clock_insertion(routed, crossing["to_cell"], "CLK", insertion) if "CLK" in cell["pins"] else 0.0
            route_in = routed["arc_delay"].get((crossing["arc_cell"], crossing["to_pin"]), 0.0)
            record["late_relative"] = relative[0] + route_in - capture
            record["early_relative"] = relative[1] + route_in - capture
        if cell["type"] == "TRELLIS_FF":
            output = cell["pins"]["Q"][0]
            stages = [routed["arc_delay"].get((user, pin), 0.0) for user, pin in routed["users"].get(output, [])
                      if routed["cells"][user]["type"] == "TRELLIS_FF" and pin in ("DI", "M")]
            if stages:
                record["stage_delay"] = max(stages)
        results.append(record)
    return results


# PAD PATHS
def forward_cone(netlist, net, start):
    # latest and earliest arrival at every capture pin reached from a net
    found = {}
    stack = [(net, start, start, 0)]
    while stack:
        current, late, early, levels = stack.pop()
        for user, pin in netlist["users"].get(current, []):
            model = netlist["models"][user]
            step = netlist["arc_delay"].get((user, pin), 0.0)
            if pin in model.capture:
                key = (user, pin)
                old = found.get(key)
                value = (late + step, early + step, levels)
                found[key] = value if old is None else (max(old[0], value[0]), min(old[1], value[1]),
                                                        max(old[2], value[2]))
            for out_pin, in_pins in model.comb.items():
                if pin in in_pins and out_pin in netlist["cells"][user]["pins"]:
                    delay = step + cdc_check.cell_delay(netlist, user, out_pin)
                    stack.append((netlist["cells"][user]["pins"][out_pin][0], late + delay, early + delay,
                                  levels + 1))
    return found


def pad_paths(netlist, clock_path):
    clocks, sources, inputs, _ = cdc_check.read_clocks(clock_path)
    points, cache = cdc_check.launch_points(netlist, sources, inputs)
    reach = cdc_check.propagate(netlist, points)
    insertion = {}
    offsets = {}
    paths = {}

    # INPUTS
    for port, (net, _) in sorted(netlist["ports"].items()):
        if port not in inputs:
            continue
        cone = forward_cone(netlist, net, pad_in_delay(netlist, port))
        if not cone:
            raise cdc_check.CheckError("input %s reaches no register" % port)
        capture = []
        for (cell_name, pin), (late, early, levels) in cone.items():
            model = netlist["models"][cell_name]
            clock_pin = model.capture[pin].lstrip("#")
            clock = cdc_check.clock_of(netlist, cell_name, model.capture[pin], sources, cache)
            clock_delay = clock_insertion(netlist, cell_name, clock_pin, insertion) \
                if clock_pin in netlist["cells"][cell_name]["pins"] else None
            capture.append({"cell": cell_name, "pin": pin, "clock": clock, "late": round(late, 3),
                            "early": round(early, 3), "levels": levels,
                            "clock_insertion": None if clock_delay is None else round(clock_delay, 3)})
        capture.sort(key=lambda entry: -entry["late"])
        paths[port] = {"direction": "in", "io_type": pad_cell(netlist, port)["attrs"].get("IO_TYPE"),
                       "pad_buffer": pad_in_delay(netlist, port),
                       "late": capture[0]["late"], "early": min(entry["early"] for entry in capture),
                       "registers": len(capture), "worst": capture[:3]}

    # OUTPUTS
    def group(clock):
        return clocks[clock]["group"]
    memo = {}
    for name, cell in sorted(netlist["cells"].items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        port = cell["pins"].get("B", (None,))[0]
        for pin in ("I", "IOLDO"):
            if pin not in cell["pins"]:
                continue
            net = cell["pins"][pin][0]
            kind = cell["attrs"].get("IO_TYPE", "")
            if kind not in PAD_OUT:
                raise cdc_check.CheckError("no output buffer delay for %s (%s)" % (port, kind))
            entries = []
            for source_group in sorted({group(clock) for clock in reach.get(net, ())}):
                found = cdc_check.arrivals(netlist, net, source_group, points, reach, memo, group)
                if found is None:
                    continue
                late, early, levels, launches = found
                route = netlist["arc_delay"].get((name, pin), 0.0)
                launch_clocks = sorted({clock for clock in reach[net] if group(clock) == source_group})
                clock_delays = []
                for source in launches:
                    if source.startswith("port:"):
                        continue
                    source_pins = [launch_pin for launch_pin, clock_pin in netlist["models"][source].launch.items()
                                   if clock_pin and launch_pin in netlist["cells"][source]["pins"]]
                    for launch_pin in source_pins:
                        clock_pin = netlist["models"][source].launch[launch_pin]
                        if clock_pin in netlist["cells"][source]["pins"]:
                            clock_delays.append(clock_insertion(netlist, source, clock_pin, insertion))
                entries.append({"clocks": launch_clocks, "late": round(late + route, 3),
                                "early": round(early + route, 3), "levels": levels,
                                "registers": len(launches), "sources": sorted(launches)[:3],
                                "clock_insertion_max": round(max(clock_delays), 3) if clock_delays else None,
                                "clock_insertion_min": round(min(clock_delays), 3) if clock_delays else None})
            if not entries:
                raise cdc_check.CheckError("output %s has no launching register" % port)
            paths[port] = {"direction": "out", "io_type": kind, "pad_buffer": PAD_OUT[kind], "paths": entries}
    return paths


def analyse(snapshot, clock_path):
    # The netlist hash is the one recorded when the design was routed, so a delay
    # file derived again later still names the netlist that was placed.
    if not snapshot.get("netlist_sha256"):
        raise cdc_check.CheckError("the routed snapshot does not record its netlist")
    routed = cdc_check.load_snapshot(snapshot)
    crossings = crossing_delays(routed, clock_path)
    pads = pad_paths(routed, clock_path)
    return {"netlist_sha256": snapshot["netlist_sha256"], "units": "ns", "crossings": crossings, "pads": pads,
            "faults": []}


def write(result, path):
    with open(path, "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)
    print("route_delays: %d crossing endpoints, %d pads, %d faults, written to %s"
          % (len(result["crossings"]), len(result["pads"]), len(result["faults"]), path))


# NEXTPNR POST-ROUTE HOOK
if "ctx" in globals():
    # Any error is written into the file for cdc_check.py to fail on, because an
    # exception here would throw away the finished route.
    snapshot = snapshot_from_context(ctx)  # noqa: F821
    netlist_path = os.environ.get("ROUTE_NETLIST", "build/synth/vpkt_top.json")
    snapshot["netlist_sha256"] = cdc_check.file_hash(netlist_path) if os.path.isfile(netlist_path) else None
    if os.environ.get("ROUTE_SNAPSHOT"):
        with gzip.open(os.environ["ROUTE_SNAPSHOT"], "wt") as stream:
            json.dump(snapshot, stream)
    try:
        result = analyse(snapshot, os.environ.get("ROUTE_CLOCKS", "constraints/clocks.csv"))
    except Exception as error:
        result = {"crossings": [], "pads": {}, "faults": ["route_delays: %s: %s" % (type(error).__name__, error)]}
    write(result, os.environ.get("ROUTE_DELAYS", "route_delays.json"))
elif __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Routed crossing and pad delays from a saved routed snapshot.")
    parser.add_argument("snapshot")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--out", default="route_delays.json")
    args = parser.parse_args()
    if not os.path.isfile(args.snapshot):
        print("route_delays: FAIL: routed netlist %s is missing (run make seeds)" % args.snapshot)
        sys.exit(2)
    opener = gzip.open if args.snapshot.endswith(".gz") else open
    with opener(args.snapshot, "rt") as stream:
        data = json.load(stream)
    try:
        result = analyse(data, args.clocks)
    except cdc_check.CheckError as error:
        print("route_delays: FAIL: %s" % error)
        sys.exit(2)
    write(result, args.out)

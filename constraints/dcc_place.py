# Place each global buffer on the DCC with the shortest route from its clock's
# driver, as nextpnr's automatic promotion would, and lock it there.
import os
from collections import deque


# GLOBAL ORDER
# nextpnr gives the buffers their globals in the order of its cell list, each the
# lowest index still free, and only globals 0 to 7 reach block RAM and PLL clock
# pins. A clock of slices alone that comes early takes one of those, and a block
# RAM clock that comes after the eighth is left off the global network without an
# error. The clock nets are therefore moved onto the buffers so that every clock
# that needs a low global comes first.
def slice_clocks_only(net):
    for user in net.users:
        kind = str(user.cell.type)
        port = str(user.port)
        if kind == "TRELLIS_FF" and port == "CLK":
            continue
        if kind == "TRELLIS_COMB" and port == "WCK":
            continue
        if kind in ("IOLOGIC", "SIOLOGIC") and port == "CLK":
            continue
        return False
    return True


buffers = []
for name, cell in ctx.cells:
    if cell.type == "DCCA":
        buffers.append(name)
clocks = []
for name in buffers:
    cell = ctx.cells[name]
    source = cell.ports["CLKI"].net.name
    clock = cell.ports["CLKO"].net.name
    clocks.append((slice_clocks_only(cell.ports["CLKO"].net), source, clock))
wanted = sorted(clocks, key=lambda entry: entry[0])

low_clocks = sum(1 for entry in clocks if not entry[0])
if low_clocks > 8 or len(clocks) > 16:
    raise SystemExit(f"dcc_place: {len(clocks)} buffers, {low_clocks} of them need globals 0 to 7")

if wanted != clocks:
    for name in buffers:
        ctx.disconnectPort(name, "CLKI")
        ctx.disconnectPort(name, "CLKO")
    for name, (_, source, clock) in zip(buffers, wanted):
        ctx.connectPort(source, name, "CLKI")
        ctx.connectPort(clock, name, "CLKO")

for index, (_, _, clock) in enumerate(wanted):
    print(f"dcc_place: {clock} expects global {index}")


# BUFFER SITES
# A buffer goes on the free DCC with the shortest route from its driver. Where no
# route of up to 7 pips is found (the SPI clock pin), it goes on the nearest DCC,
# which is what nextpnr's own promotion falls back to.
def route_length(source, sink, limit=7, visits=10000):
    seen = {source: 0}
    queue = deque([source])
    while queue and len(seen) < visits:
        wire = queue.popleft()
        if wire == sink:
            return seen[wire]
        if seen[wire] >= limit:
            continue
        for pip in ctx.getPipsDownhill(wire):
            nxt = ctx.getPipDstWire(pip)
            if nxt not in seen:
                seen[nxt] = seen[wire] + 1
                queue.append(nxt)
    return None


# The bel iterator works in a plain loop but not in a comprehension.
dcc_bels = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DCCA":
        dcc_bels.append(bel)
taken = set()
for name in buffers:
    cell = ctx.cells[name]
    clock = cell.ports["CLKO"].net.name
    driver = cell.ports["CLKI"].net.driver
    if driver.cell is None or driver.cell.bel is None and "BEL" not in driver.cell.attrs:
        print(f"dcc_place: buffer of {clock} has no placed driver, left to the placer")
        continue
    driver_bel = driver.cell.bel if driver.cell.bel is not None else driver.cell.attrs["BEL"]
    source = ctx.getBelPinWire(driver_bel, driver.port)
    best = None
    for bel in dcc_bels:
        if bel in taken:
            continue
        length = route_length(source, ctx.getBelPinWire(bel, "CLKI"))
        if length is not None and (best is None or length < best[0]):
            best = (length, bel)
    if best is not None:
        note = f"{best[0]} pips"
    else:
        here = ctx.getBelLocation(driver_bel)
        for bel in dcc_bels:
            if bel in taken:
                continue
            there = ctx.getBelLocation(bel)
            distance = abs(there.x - here.x) + abs(there.y - here.y)
            if best is None or distance < best[0]:
                best = (distance, bel)
        if best is None:
            raise SystemExit(f"dcc_place: no free DCC for {clock}")
        note = f"no short route, {best[0]} tiles away"
    taken.add(best[1])
    cell.setAttr("BEL", best[1])
    print(f"dcc_place: buffer of {clock} -> {best[1]} ({note})")

# The store regions slowed the static placer's refinement past an hour, so they
# are applied only on request.
if os.environ.get("VPKT_FLOORPLAN") == "1":
    exec(open("constraints/floorplan.py").read())

# Place each global buffer on the DCC with the shortest route from its clock's
# driver, as nextpnr's automatic promotion would, and lock it there.
import os
from collections import deque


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
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    net = cell.ports["CLKI"].net
    driver = net.driver
    if driver.cell is None or driver.cell.bel is None and "BEL" not in driver.cell.attrs:
        print(f"dcc_place: {name} has no placed driver, left to the placer")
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
    if best is None:
        raise SystemExit(f"dcc_place: no DCC within reach of {name}")
    taken.add(best[1])
    cell.setAttr("BEL", best[1])
    print(f"dcc_place: {name} -> {best[1]} ({best[0]} pips)")

# The store regions slowed the static placer's refinement past an hour, so they
# are applied only on request.
if os.environ.get("VPKT_FLOORPLAN") == "1":
    exec(open("constraints/floorplan.py").read())

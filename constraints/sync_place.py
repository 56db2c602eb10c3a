import re

FIRST_STAGE = re.compile(r"sync_stage0")


def net_of(cell, port):
    return cell.ports[port].net.name if port in cell.ports and cell.ports[port].net is not None else None


def second_stage(cell):
    output = net_of(cell, "Q")
    if output is None:
        return None
    users = []
    for user in ctx.nets[output].users:
        users.append(user)
    if len(users) != 1 or users[0].cell.type != "TRELLIS_FF" or users[0].port not in ("DI", "M"):
        return None
    return users[0].cell


def driving_lut(cell):
    # The packer ties a register whose DI comes from a LUT to that LUT, so the LUT is
    # locked beside it. A register on M has no such tie.
    if net_of(cell, "DI") is None:
        return None
    lut = cell.ports["DI"].net.driver.cell
    used = []
    for port, info in lut.ports:
        if info.net is not None:
            used.append(port)
    mode = "LOGIC"
    for key, value in lut.params:
        if key == "MODE":
            mode = str(value)
    if mode != "LOGIC" or any(port not in ("A", "B", "C", "D", "F") for port in used):
        return False
    return lut.name


# SITES FIXED BEFORE PLACEMENT
fixed_sites = {}
bound = set()
for name, cell in ctx.cells:
    if "BEL" in cell.attrs:
        fixed_sites[name] = str(cell.attrs["BEL"])
    if cell.bel is not None:
        bound.add(name)

# PAIRS
# Both stages share a clock, reset and clock enable, so one slice can hold them.
# Every pair is locked next to the logic that its second stage feeds rather than where
# the trial put it. Locked at the trial's tile, pairs on a card clock pulled that logic
# away from the card's pins (run 23), and left to the placer, ten of them broke the
# first-stage bound on run 32 and twelve on run 33. Core pairs locked at the trial's
# tile were left 70 columns from the card FIFO logic that they feed (run 37, seed 2).
CARD_CLOCK = re.compile(r"card\d_sclk$")
card_pairs = 0
pairs = []
for name, cell in list(ctx.cells):
    if cell.type != "TRELLIS_FF" or not FIRST_STAGE.search(name):
        continue
    second = second_stage(cell)
    if second is None:
        continue
    if any(net_of(cell, port) != net_of(second, port) for port in ("CLK", "LSR", "CE")):
        raise SystemExit(f"sync_place: stages of {name} differ in clock, reset or enable")
    lut = driving_lut(cell)
    if lut is False:
        print(f"sync_place: {name} is fed from a carry or wide multiplexer and is left to the placer")
        continue
    members = [name, second.name] + ([lut] if lut else [])
    if any(member in fixed_sites for member in members):
        print(f"sync_place: {name} keeps its fixed site")
        continue
    on_card = bool(CARD_CLOCK.match(net_of(second, "CLK") or ""))
    card_pairs += on_card
    pairs.append((name, second.name, lut, on_card))

# RESET SYNCHRONIZERS
# A reset synchronizer is a chain of registers set together by one asynchronous input,
# the first loading zero. Its registers form a control set of their own, which the
# placer put up to 80 columns from the logic that it resets (run 34).
def same_control(a, b):
    return all(net_of(a, port) == net_of(b, port) for port in ("CLK", "LSR", "CE"))


chains = []
for name, cell in list(ctx.cells):
    if cell.type != "TRELLIS_FF" or net_of(cell, "M") != "$PACKER_GND_NET" or net_of(cell, "LSR") is None:
        continue
    if name in fixed_sites:
        continue
    stages = [cell]
    while len(stages) < 4:
        following = second_stage(stages[-1])
        if following is None or not same_control(following, cell) or following.name in fixed_sites:
            break
        stages.append(following)
    if len(stages) >= 2:
        chains.append([stage.name for stage in stages])

# TRIAL PLACEMENT
# The trial gives each pair its tile. Its placement is then thrown away and the
# design is placed again from the start with every pair locked into one slice.
if not ctx.place():
    raise SystemExit("sync_place: trial placement failed")

flip_flops = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        place = ctx.getBelLocation(bel)
        flip_flops.setdefault((place.x, place.y), []).append(bel)


def slices_of(tile):
    # slice name -> its two flip-flop sites, FF0 first
    found = {}
    for bel in sorted(flip_flops.get(tile, [])):
        found.setdefault(bel.rsplit(".", 1)[0], []).append(bel)
    return [sites for _, sites in sorted(found.items()) if len(sites) == 2]


def nearby(tile, reach=6):
    x, y = tile
    rings = [(x, y)]
    for distance in range(1, reach + 1):
        for dx in range(-distance, distance + 1):
            for dy in range(-distance, distance + 1):
                if max(abs(dx), abs(dy)) == distance:
                    rings.append((x + dx, y + dy))
    return rings


# SLICE OF EACH PAIR
# nextpnr checks register clock and reset across the whole tile, so a tile takes
# pairs of one clock, reset and enable only, and the locked pairs never conflict.
taken = set()
tile_control = {}
assigned = []


def users_median(cell):
    # median tile of the cells that a register feeds, from the trial
    places = []
    for user in ctx.nets[net_of(cell, "Q")].users:
        if user.cell.bel is not None:
            place = ctx.getBelLocation(user.cell.bel)
            places.append((place.x, place.y))
    if not places:
        place = ctx.getBelLocation(cell.bel)
        return place.x, place.y
    xs = sorted(x for x, _ in places)
    ys = sorted(y for _, y in places)
    return xs[len(xs) // 2], ys[len(ys) // 2]


for first_name, second_name, lut, on_card in pairs:
    second = ctx.cells[second_name]
    control = (net_of(second, "CLK"), net_of(second, "LSR"), net_of(second, "CE"))
    start = users_median(second)
    home_slice = str(second.bel).rsplit(".", 1)[0]
    choice = None
    for tile in nearby(start, 12):
        if tile_control.get(tile, control) != control:
            continue
        free = [sites for sites in slices_of(tile) if not taken & set(sites)]
        free.sort(key=lambda sites: sites[0].rsplit(".", 1)[0] != home_slice)
        if free:
            choice = (tile, free[0])
            break
    if choice is None:
        raise SystemExit(f"sync_place: no free slice near {second_name}")
    tile, sites = choice
    taken.update(sites)
    tile_control[tile] = control
    assigned.append((first_name, second_name, lut, sites))

locked_chains = []
for names in chains:
    last = ctx.cells[names[-1]]
    control = (net_of(last, "CLK"), net_of(last, "LSR"), net_of(last, "CE"))
    needed = (len(names) + 1) // 2
    choice = None
    for tile in nearby(users_median(last), 12):
        if tile_control.get(tile, control) != control:
            continue
        free = [sites for sites in slices_of(tile) if not taken & set(sites)]
        if len(free) >= needed:
            choice = (tile, free[:needed])
            break
    if choice is None:
        raise SystemExit(f"sync_place: no free slices near {names[-1]}")
    tile, slices = choice
    sites = [site for pair in slices for site in pair]
    taken.update(sites)
    tile_control[tile] = control
    locked_chains.append(list(zip(names, sites)))

# FRESH START
for name, cell in ctx.cells:
    if cell.bel is not None and name not in bound:
        ctx.unbindBel(cell.bel)
for name, cell in ctx.cells:
    if name in bound:
        continue
    for attr in ("BEL", "NEXTPNR_BEL", "BEL_STRENGTH"):
        if attr in cell.attrs:
            cell.unsetAttr(attr)
    if name in fixed_sites:
        cell.setAttr("BEL", fixed_sites[name])

for first_name, second_name, lut, (site0, site1) in assigned:
    ctx.cells[first_name].setAttr("BEL", site0)
    ctx.cells[second_name].setAttr("BEL", site1)
    if lut:
        ctx.cells[lut].setAttr("BEL", site0.replace(".FF0", ".K0"))
for chain in locked_chains:
    for name, site in chain:
        ctx.cells[name].setAttr("BEL", site)
print(f"sync_place: {len(locked_chains)} reset synchronizers locked, each in one tile")
print(f"sync_place: {len(assigned)} synchronizer pairs locked, each in one slice, "
      f"{sum(1 for entry in assigned if entry[2])} of them with the LUT that feeds the first stage, "
      f"{card_pairs} of them on a card clock next to the logic that they feed")

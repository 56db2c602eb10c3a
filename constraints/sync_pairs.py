import re

FIRST_STAGE = re.compile(r"sync_stage0")

# REGISTER SITES BY TILE
# A register is moved only into an empty slice, because the M inputs of a slice also
# select its wide multiplexers and the legality check of nextpnr may not cover them.
flip_flops = {}
slice_bels = {}
for bel in ctx.getBels():
    slice_name = bel.rsplit(".", 1)[0]
    slice_bels.setdefault(slice_name, []).append(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF":
        place = ctx.getBelLocation(bel)
        flip_flops.setdefault((place.x, place.y), []).append(bel)


def slice_empty(bel):
    return all(ctx.checkBelAvail(other) for other in slice_bels[bel.rsplit(".", 1)[0]])


def second_stage(cell):
    output = cell.ports["Q"].net if "Q" in cell.ports else None
    if output is None:
        return None
    users = []
    for user in ctx.nets[output.name].users:
        users.append(user)
    if len(users) != 1 or users[0].cell.type != "TRELLIS_FF" or users[0].port not in ("DI", "M"):
        return None
    return users[0].cell


def tile(cell):
    place = ctx.getBelLocation(cell.bel)
    return place.x, place.y


def move_beside(mover, anchor):
    # A move is kept only where the slice stays legal, otherwise the old site is bound again.
    old = mover.bel
    for bel in flip_flops.get(tile(anchor), []):
        if not slice_empty(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, mover, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            return True
        ctx.unbindBel(bel)
        ctx.bindBel(old, mover, STRENGTH_WEAK)
    return False


# PAIRS
pairs = 0
moved = 0
apart = []
for name, cell in list(ctx.cells):
    if cell.type != "TRELLIS_FF" or not FIRST_STAGE.search(name):
        continue
    second = second_stage(cell)
    if second is None:
        continue
    pairs += 1
    if tile(cell) == tile(second):
        continue
    # The first stage moves first, because its input is the untimed crossing and the
    # second stage keeps its timed paths into the destination logic.
    if move_beside(cell, second) or move_beside(second, cell):
        moved += 1
    else:
        apart.append(name)

print("sync_pairs: %d pairs, %d moved together, %d left apart" % (pairs, moved, len(apart)))
for name in apart:
    print("sync_pairs: left apart %s" % name)

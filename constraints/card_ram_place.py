# Locks each card's FIFO and lane map block RAMs at the left end of the block RAM row nearest its lanes, loaded with --pre-place.
import re

# Left to the placer, the card FIFOs' block RAMs of run 32 landed up to 42 columns in
# and 36 rows from their lanes, and the card logic they take followed them, so cards 0,
# 1 and 3 missed 150 MHz on seed 1. The three block RAMs of a card take the first free
# sites of its row from the left edge.
EBR_ROWS = (22, 46, 70, 82)
PAD = re.compile(r"card(\d)_lane\[\d\]\$tr_io$")
SITE = re.compile(r"X(\d+)/Y(\d+)/")
RAM = re.compile(r"cards\[(\d)\]\.rx\.(card_fifo\.wide\.ram\[\d\]\.block_ram|lane_map\.pages\.)")

rows = {}
for name, cell in ctx.cells:  # noqa: F821
    match = PAD.match(name)
    if match is None:
        continue
    site = SITE.match(str(cell.attrs["BEL"])) if "BEL" in cell.attrs else None
    if site is None:
        raise SystemExit(f"card_ram_place: pad {name} has no fixed site")
    rows.setdefault(int(match.group(1)), []).append(int(site.group(2)))
if sorted(rows) != [0, 1, 2, 3]:
    raise SystemExit(f"card_ram_place: lane pads found for cards {sorted(rows)}, not 0 to 3")

sites = {}
for bel in ctx.getBels():  # noqa: F821
    if ctx.getBelType(bel) == "DP16KD":  # noqa: F821
        place = ctx.getBelLocation(bel)  # noqa: F821
        sites.setdefault(place.y, []).append((place.x, bel))
for row in EBR_ROWS:
    if row not in sites:
        raise SystemExit(f"card_ram_place: no block RAM site in row {row}")
    sites[row].sort()

rams = {card: [] for card in rows}
for name, cell in ctx.cells:  # noqa: F821
    match = RAM.match(name)
    if cell.type == "DP16KD" and match is not None:
        rams[int(match.group(1))].append(name)

# Cards 0 and 2 share a row, so the cards take their sites in order of their lanes.
taken = {row: 0 for row in EBR_ROWS}
for card, ys in sorted(rows.items(), key=lambda item: min(item[1])):
    if len(rams[card]) != 3:
        raise SystemExit(f"card_ram_place: card {card} has {len(rams[card])} block RAMs, not 3")
    row = min(EBR_ROWS, key=lambda r: abs(r - sum(ys) / len(ys)))
    for name in sorted(rams[card]):
        x, bel = sites[row][taken[row]]
        taken[row] += 1
        ctx.cells[name].setAttr("BEL", str(bel))  # noqa: F821
        print(f"card_ram_place: {name} at x {x} y {row}")

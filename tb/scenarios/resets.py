from fractions import Fraction

from vpkt_scen import RESET_BITS, SPI_GAP_NS, SPI_HOLD_NS, SPI_TRANSFER_NS, Flow, Scenario, ring_layout

PERIOD_NS = 100000
LINES = 3
K = 2
SPACING_NS = 10000
FLOWS = [(0, 0, 4), (1, 1, 5), (2, 2, 6), (3, 3, 3)]

# Each domain is reset alone in the active part of a frame, then read at once through
# the register port. The time base goes last, because its restart also restarts the
# time of day that a scheduler reset would load.
RESETS = [("card1", 1, "CARD.STATUS.1"), ("core", 4, "SCRATCH"), ("egress", 7, "EGRESS.PACKETS.0"),
          ("egress", 8, "EGRESS.PACKETS.0"), ("sched", 9, "SLOT_COUNT"), ("time", 11, "TIME_LO")]
FRAMES = 13
RESET_AFTER_TURN_NS = 7300    # past the builder's window after the turns, before the next ones

# EGRESS RESETS IN A TURN
# The egress resets are placed against the third turn of one flow instead, as the time
# from that turn to the write's landing. The stretcher and the egress reset rise five or
# six oscillator cycles after the landing.
#
# In frame 7 the reset rises about 1,375 ns after flow 2's turn, in the middle of its
# packet. That packet (22 columns) starts 64 columns after its decision slot plus the
# two-column egress offset, so it is on the link from about 1,160 to 1,530 ns after its
# turn. Flow 1's packet, due 400 ns earlier and 19 columns long, has ended about 280 ns
# before the reset. Flow 3 is decided 400 ns after flow 2 and its descriptor reaches the
# packet FIFO about 430 ns after the decision record, some 340 ns before the reset, for a
# start column 170 ns after it. The next turns are 10 us later, so the reset cuts exactly
# two items, one on the link and one in the FIFO, and EGRESS.LOST must read 2.
#
# In frame 8 the reset rises about 65 ns after the last column of flow 3's packet, with
# nothing in flight, while the transmitter's count of that packet is still on its way to
# the core. The count must not be dropped, so LOST stays at 2.
EGRESS_PLACES = {7: (2, 1145), 8: (3, 1171)}
EGRESS_CUT_ITEMS = 2


def build():
    scn = Scenario("resets", 0, osc_ppm=2.5, card_ppm=(-10.0, 25.0, 5.0, -40.0),
                   card_skew=((0, 1, 0), (0, 0, 2), (1, 0, 0), (0, 3, 0)))
    scn.boot()
    flows = []
    for index, (card, slot, group) in enumerate(FLOWS):
        F = 48 * group
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, K * F, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=4000, mask=1 << index, ring_slots=8))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    for flow in flows:
        flow.first_start = Fraction(start + 400 * flow.index)
    scn.stage(flows)
    scn.commit(commit_ns)
    scn.write_reg("SCRATCH", 0x600D600D)
    scn.stage([], receivers=[])

    # Lines keep coming through every reset, as a card would send them.
    for flow in flows:
        for n in range(FRAMES):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=12000)

    for domain, frame, register in RESETS:
        # The write's last edge lands in the middle of the frame's active part, in the gap
        # between two turns, where no packet of any flow is still being built. The egress
        # resets are placed as above.
        turn = start + frame * PERIOD_NS + 2 * SPACING_NS + 3 * 400
        landed = scn.tb_time(turn + RESET_AFTER_TURN_NS)
        if domain == "egress":
            flow, after_turn = EGRESS_PLACES[frame]
            landed = scn.tb_time(start + frame * PERIOD_NS + 2 * SPACING_NS + flow * 400 + after_turn)
        scn.write_reg("RESET_CTRL", 1 << RESET_BITS[domain],
                      at=landed - (SPI_TRANSFER_NS - SPI_GAP_NS - SPI_HOLD_NS) + 20)
        parts = register.split(".")
        if len(parts) == 3:
            scn.read_reg(f"{parts[0]}.{parts[1]}", int(parts[2]))
        else:
            scn.read_reg(register)
        scn.read_reg("ID")
        scn.read_reg("ACCESS_STATUS")
        scn.write_reg("ACCESS_STATUS", 0xFF)

    end = start + (FRAMES - 1) * PERIOD_NS + LINES * K * SPACING_NS + 3000
    scn.commit(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MUTE_SKIPS", "MISSING"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"mute_skips": True, "runs": 2, "bound": True, "egress_lost": EGRESS_CUT_ITEMS}
    return scn

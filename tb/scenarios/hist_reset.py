from fractions import Fraction

from vpkt_scen import RESET_BITS, SPI_GAP_NS, SPI_HOLD_NS, SPI_TRANSFER_NS, Flow, Scenario, ring_layout, vpkt_regs

FLOWS = [(0, 0, 4), (0, 4, 5), (1, 1, 6), (1, 5, 3), (2, 2, 4), (2, 6, 15), (3, 3, 5), (3, 7, 6)]
PERIOD_NS = 150000
LINES = 3
K = 2
SPACING_NS = 10000
FRAMES = 8
LEAD_NS = 20000
RESET_FRAME = 3
RESET_AFTER_TURNS_NS = 7300          # after the last turn of the frame, past the builder's window
# 50 us of core reset, far longer than the 4.1 us walk that the reset starts, so every
# access below meets a histogram that is idle and would take it.
HOLD = 1250
WALK_DONE_NS = 6000                  # reset write to the first access, the walk finished
READ_FLOW = 0
VALID = 0x1
BUSY = 0x2
SNAPSHOTS = 0xFFFF0000
REFUSED = 0x1
IN_RESET = 0x2
HIST_BASE = vpkt_regs.ARRAYS["HIST"]["base"]


def build():
    scn = Scenario("hist_reset", 0, osc_ppm=-4.0, card_ppm=(30.0, -15.0, 60.0, -45.0),
                   card_skew=((0, 2, 1), (1, 0, 0), (0, 0, 3), (2, 1, 0)))
    scn.boot()
    scn.write_reg("RESET_HOLD", HOLD)
    expect = []

    def expect_last(mask, value, what):
        expect.append({"index": len(scn.spi) - 1, "field": "rdata", "mask": mask, "value": value, "what": what})

    def status(valid, busy, count, what, at=None):
        scn.read_reg("HIST_STATUS", at=at)
        expect_last(VALID | BUSY | SNAPSHOTS, (valid and VALID) | (busy and BUSY) | count << 16, what)

    # A read placed at once after a snapshot falls inside the 4.1 us walk.
    def snapshot(valid, count, what, at):
        scn.write_reg("HIST_CTRL", 1, at=at)
        status(valid, True, count, what)

    def read_bins(flow):
        for bin_ in range(16):
            scn.read(HIST_BASE + 16 * flow + bin_, note="HIST")

    # TRAFFIC
    flows = []
    for index, (card, slot, group) in enumerate(FLOWS):
        F = 48 * group
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, K * F, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=700 + 5 * index, mask=1 << index, ring_slots=8))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    for flow in flows:
        flow.first_start = Fraction(start + 200 * flow.index)
    scn.stage(flows)
    scn.commit(commit_ns)
    for flow in flows:
        for n in range(FRAMES):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LEAD_NS)
    begin = scn.tb_time(start)

    # SNAPSHOTS BEFORE THE RESET
    snapshot(False, 1, "valid clear at the first snapshot", begin + 80000)
    snapshot(True, 2, "valid set at the second snapshot", begin + PERIOD_NS + 80000)

    # ACCESSES DURING THE CORE RESET
    # The reset starts after the last turn of its frame and ends in the blanking, before
    # the next frame's lines. Every histogram access inside it must be refused.
    last_turn = start + RESET_FRAME * PERIOD_NS + (LINES * K - 1) * SPACING_NS + 200 * (len(FLOWS) - 1)
    landed = scn.tb_time(last_turn + RESET_AFTER_TURNS_NS)
    scn.write_reg("RESET_CTRL", 1 << RESET_BITS["core"],
                  at=landed - (SPI_TRANSFER_NS - SPI_GAP_NS - SPI_HOLD_NS) + 20)
    reset_write = len(scn.spi) - 1
    accesses = []
    scn.write_reg("HIST_CTRL", 1, at=landed + WALK_DONE_NS)
    accesses.append(len(scn.spi) - 1)
    scn.read_reg("HIST_STATUS")
    accesses.append(len(scn.spi) - 1)
    expect_last(0xFFFFFFFF, 0xFFFFFFFF, "HIST_STATUS refused in the core reset")
    scn.read(HIST_BASE + 16 * READ_FLOW + 2, note="HIST")
    accesses.append(len(scn.spi) - 1)
    expect_last(0xFFFFFFFF, 0xFFFFFFFF, "HIST word refused in the core reset")
    scn.read_reg("HIST_FLAGS")
    accesses.append(len(scn.spi) - 1)
    expect_last(0xFFFFFFFF, 0xFFFFFFFF, "HIST_FLAGS refused in the core reset")
    scn.read_reg("ACCESS_STATUS")
    expect_last(IN_RESET, IN_RESET, "in_reset flag after the refused histogram accesses")
    flag_read = len(scn.spi) - 1
    if scn.spi_free > landed + HOLD * 40.0 - 2000:
        raise ValueError("hist_reset: the accesses run past the core reset")

    # AFTER THE RESET
    # The walk has ended inside the reset, valid is clear, the count is kept and nothing
    # was refused. The frozen bank still holds the second snapshot's interval.
    status(False, False, 2, "valid cleared, busy clear and count kept after the core reset",
           at=landed + HOLD * 40.0 + 3000)
    after_read = len(scn.spi) - 1
    scn.read_reg("HIST_FLAGS")
    expect_last(REFUSED, 0, "no snapshot refused during the core reset")
    scn.write_reg("ACCESS_STATUS", 0xFF)
    read_bins(READ_FLOW)
    snapshot(False, 3, "valid clear at the first snapshot after the core reset",
             begin + (RESET_FRAME + 1) * PERIOD_NS + 80000)
    snapshot_after = len(scn.spi) - 2
    snapshot(True, 4, "valid set at the second snapshot after the core reset",
             begin + (RESET_FRAME + 2) * PERIOD_NS + 80000)
    read_bins(READ_FLOW)

    end = start + (FRAMES - 1) * PERIOD_NS + LINES * K * SPACING_NS + 3000
    if scn.spi_free + 2 * SPI_TRANSFER_NS > scn.tb_time(end):
        raise ValueError("hist_reset: the reads run past the traffic")
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MISSING", "MUTE_SKIPS"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"bound": True, "hist_flips": 4, "spi_expect": expect,
                  "hist_in_reset": {"reset": reset_write, "hold": HOLD, "accesses": accesses,
                                    "flag_read": flag_read, "after": after_read,
                                    "snapshot_after": snapshot_after}}
    return scn

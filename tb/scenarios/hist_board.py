from fractions import Fraction

from vpkt_scen import SPI_TRANSFER_NS, Flow, Scenario, ring_layout, vpkt_regs

FLOWS = [(0, 0, 4), (0, 4, 5), (1, 1, 6), (1, 5, 3), (2, 2, 4), (2, 6, 15), (3, 3, 5), (3, 7, 6)]
PERIOD_NS = 100000
LINES = 3
K = 2
SPACING_NS = 10000
LEAD_NS = 20000
FRAMES_BEFORE = 4
FRAMES_AFTER = 4
RESET_AFTER_TURNS_NS = 7300          # after the third turn of every flow, before the fourth
RETRAIN_NS = 240000                  # a card that restarts with the board aligns again within this
READ_FLOW = 0
VALID = 0x1
BUSY = 0x2
SNAPSHOTS = 0xFFFF0000
REFUSED = 0x1
ID = 0x56504B54
HIST_BASE = vpkt_regs.ARRAYS["HIST"]["base"]


def build():
    scn = Scenario("hist_board", 0, osc_ppm=3.0, card_ppm=(-20.0, 35.0, -50.0, 15.0),
                   card_skew=((1, 0, 2), (0, 1, 0), (2, 0, 0), (0, 0, 1)))
    scn.boot()
    expect = []

    def expect_last(mask, value, what):
        expect.append({"index": len(scn.spi) - 1, "field": "rdata", "mask": mask, "value": value, "what": what})

    # A read placed at once after a snapshot falls inside the 4.1 us walk.
    def snapshot(valid, count, what, at):
        scn.write_reg("HIST_CTRL", 1, at=at)
        scn.read_reg("HIST_STATUS")
        expect_last(VALID | BUSY | SNAPSHOTS, (valid and VALID) | BUSY | count << 16, what)

    # TABLES
    # An empty table is taken into bank 1 first, so that the traffic runs from bank 0.
    # Bank 0 is the bank of a scheduler and a core that both leave reset, so the flows
    # run on through the board reset whether the bank choice is kept or cleared.
    scn.stage([], receivers=[])
    scn.commit(scn.plan_commit([]))
    flows = []
    for index, (card, slot, group) in enumerate(FLOWS):
        F = 48 * group
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, K * F, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=300 + 9 * index, mask=1 << index, ring_slots=8))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    for flow in flows:
        flow.first_start = Fraction(start + 200 * flow.index)
    scn.stage(flows)
    scn.commit(commit_ns)
    for flow in flows:
        for n in range(FRAMES_BEFORE):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LEAD_NS)
    begin = scn.tb_time(start)

    # SNAPSHOTS BEFORE THE BOARD RESET
    # Three flips move both banks' epochs on, so a board reset that restarted the epochs
    # would meet tags that are still in the banks.
    snapshot(False, 1, "valid clear at the first snapshot", begin + 60000)
    snapshot(True, 2, "valid set at the second snapshot", begin + PERIOD_NS + 60000)
    snapshot(True, 3, "valid set at the third snapshot", begin + 2 * PERIOD_NS + 60000)

    # BOARD RESET
    # The pin falls in the gap after the third turn of every flow of the last frame, with
    # counts in the live bank. Lines that would cross it or the cards' training are left out.
    turns = start + (FRAMES_BEFORE - 1) * PERIOD_NS + 2 * SPACING_NS + 200 * (len(FLOWS) - 1)
    fall = scn.tb_time(turns + RESET_AFTER_TURNS_NS)
    rise = scn.board_pulse(fall)
    scn.clear_window(fall - 2000, rise + RETRAIN_NS)

    # AFTER THE BOARD RESET
    # Both banks keep their words, valid is clear, the count is kept and HIST_FLAGS is
    # cleared. The frozen bank still holds the third snapshot's interval.
    scn.read_reg("ID", at=rise + 20000)
    expect_last(0xFFFFFFFF, ID, "identity after the board reset")
    scn.read_reg("HIST_STATUS")
    expect_last(VALID | BUSY | SNAPSHOTS, 3 << 16, "valid and busy clear and the count kept after the board reset")
    scn.read_reg("HIST_FLAGS")
    expect_last(REFUSED, 0, "HIST_FLAGS cleared by the board reset")
    for bin_ in range(16):
        scn.read(HIST_BASE + 16 * READ_FLOW + bin_, note="HIST")

    # The time base starts again from zero, so the flows restart at their first frame.
    after = scn.tb_time(start)
    if after < rise + RETRAIN_NS + LEAD_NS:
        raise ValueError("hist_board: the flows restart before the cards have trained again")
    for flow in flows:
        for n in range(FRAMES_AFTER):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LEAD_NS)
    snapshot(False, 4, "valid clear at the first snapshot after the board reset", after + PERIOD_NS + 60000)
    snapshot(True, 5, "valid set at the second snapshot after the board reset", after + 2 * PERIOD_NS + 60000)

    end = start + (FRAMES_AFTER - 1) * PERIOD_NS + LINES * K * SPACING_NS + 3000
    if scn.spi_free + 2 * SPI_TRANSFER_NS > scn.tb_time(end):
        raise ValueError("hist_board: the reads run past the traffic")
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MISSING", "MUTE_SKIPS"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"bound": True, "hist_flips": 5, "spi_expect": expect,
                  "hist_board": {"flows": len(flows), "fall": fall}}
    return scn

from fractions import Fraction

from vpkt_scen import SPI_TRANSFER_NS, Flow, Scenario, register, ring_layout

PERIOD_NS = 100000
LINES = 5
SPACING_NS = 3000
LEAD_NS = 10000
RETRAIN_NS = 240000           # a card in reset for a phase change aligns again within this
FLOWS = [
    (0, 0, 4, 240, 480), (0, 4, 5, 250, 500),
    (1, 1, 6, 240, 480), (1, 5, 3, 240, 480),
    (2, 2, 4, 200, 400), (2, 6, 15, 240, 480),
    (3, 3, 5, 200, 400), (3, 7, 6, 204, 408),
]
STEP_FRAME = 1
STEPS = {1: 19, 3: 9}         # one write moves card 1 up by 5 and card 3 round by 27
DEFAULT_STEP = 14
FRAMES_BEFORE = 6
FRAMES_AFTER = 4
RESET_AFTER_TURNS_NS = 7300   # after the last turn of the frame, past the builder's window
STATUS_MASK = 0x9F9F
ID = 0x56504B54


def build():
    scn = Scenario("phase_board", 0, osc_ppm=1.5, card_ppm=(-25.0, 40.0, 15.0, -30.0),
                   card_skew=((0, 1, 0), (2, 0, 1), (0, 0, 2), (1, 0, 0)))
    scn.boot()
    expect = []

    def expect_last(mask, value, what):
        expect.append({"index": len(scn.spi) - 1, "field": "rdata", "mask": mask, "value": value, "what": what})

    def cards_up(when, at=None):
        for card in range(4):
            scn.read_reg("CARD.STATUS", card, at=at)
            at = None
            expect_last(1, 1, f"card {card} up {when}")

    # TABLES
    # The traffic runs from bank 0, the bank of a scheduler and a core that both leave reset.
    scn.stage([], receivers=[])
    scn.commit(scn.plan_commit([]))
    flows = []
    for index, (card, slot, group, F, L) in enumerate(FLOWS):
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, L, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=40 + 3 * index, mask=1 << index, ring_slots=10))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    for flow in flows:
        flow.first_start = Fraction(start + 800 * flow.index)
    scn.stage(flows)
    scn.commit(commit_ns)

    # STEPS AWAY FROM THE DEFAULT
    # One write in the blanking of a frame steps both cards. They send no lines from then
    # until the frame starts after they have trained again.
    write = scn.tb_time(start + STEP_FRAME * PERIOD_NS + 65000)
    active = LINES * 2 * SPACING_NS
    for flow in flows:
        for n in range(FRAMES_BEFORE):
            if flow.card in STEPS:
                frame_start = scn.tb_time(flow.first_start + n * PERIOD_NS)
                if frame_start + active + 5000 > write and frame_start - LEAD_NS < write + RETRAIN_NS:
                    continue
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LEAD_NS)
    value = STEPS[1] | STEPS[3] << 8
    scn.write_reg("CARD_PHASE", value, at=write - 2780)
    steps = [{"card": card, "write": len(scn.spi) - 1, "step": step} for card, step in STEPS.items()]
    scn.read(register("CARD_PHASE_STATUS"), at=write + 20000, note="CARD_PHASE_STATUS")
    expect_last(STATUS_MASK, value, "both cards at their new steps and neither stepping")
    cards_up("at the stepped phases", at=write + RETRAIN_NS)

    # BOARD RESET
    # The turns of all flows are 800 ns apart with no gap for the builder inside a frame,
    # so the pin falls after the frame's last turn, with every card up and sending. Lines
    # that would cross it or the cards' training are left out.
    turn = start + (FRAMES_BEFORE - 1) * PERIOD_NS + (LINES * 2 - 1) * SPACING_NS + 800 * (len(FLOWS) - 1)
    fall = scn.tb_time(turn + RESET_AFTER_TURNS_NS)
    rise = scn.board_pulse(fall)
    scn.clear_window(fall - 2000, rise + RETRAIN_NS)

    # BACK TO THE DEFAULT
    # CARD_PHASE reads 14 for both cards, and the steppers bring both PLLs back to 14
    # from the steps they hold, 27 pulses for card 1 and 5 for card 3.
    default = DEFAULT_STEP | DEFAULT_STEP << 8
    scn.read_reg("ID", at=rise + 20000)
    expect_last(0xFFFFFFFF, ID, "identity after the board reset")
    scn.read_reg("CARD_PHASE")
    expect_last(0x1F1F, default, "CARD_PHASE at its reset value after the board reset")
    scn.read(register("CARD_PHASE_STATUS"), note="CARD_PHASE_STATUS")
    expect_last(STATUS_MASK, default, "both cards stepped back to 14 and neither stepping")
    cards_up("after the board reset", at=rise + RETRAIN_NS)

    # The time base starts again from zero, so the flows restart at their first frame.
    after = scn.tb_time(start)
    if after < rise + RETRAIN_NS + LEAD_NS:
        raise ValueError("phase_board: the flows restart before the cards have trained again")
    for flow in flows:
        for n in range(FRAMES_AFTER):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LEAD_NS)

    end = start + (FRAMES_AFTER - 1) * PERIOD_NS + LINES * 2 * SPACING_NS + 8000
    if scn.spi_free + 2 * SPI_TRANSFER_NS > scn.tb_time(end):
        raise ValueError("phase_board: the reads run past the traffic")
    scn.stop_all(end)
    first = len(scn.spi)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MUTE_SKIPS", "MISSING", "LINES"))
    packets = {flow.index: first + 4 * position for position, flow in enumerate(flows) if flow.card in STEPS}
    cards_up("at the end")
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"bound": True, "spi_expect": expect, "phase_steps": steps,
                  "phase_board": {"fall": fall, "steps": STEPS, "default": DEFAULT_STEP, "packets": packets}}
    return scn

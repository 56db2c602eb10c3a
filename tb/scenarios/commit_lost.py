from fractions import Fraction

from vpkt_scen import RESET_BITS, SPI_GAP_NS, SPI_HOLD_NS, SPI_TRANSFER_NS, Flow, Scenario, ring_layout

PERIOD_NS = 60000
LINES = 2
K = 2
SPACING_NS = 6000
FLOWS = [(0, 0, 4), (1, 1, 5), (2, 2, 6)]          # card, slot, pixel group
LINE_LEAD_NS = 12000

# Every frame has its turns in the first 19 us. A scheduler reset lands 30 us into a
# frame, past the builder's window after the last turn and 18 us before the next
# frame's first line, so the restart at the next frame start meets no line. Commits
# are due 36 us into a frame, in the same blanking.
RESET_AT_NS = 30000
COMMIT_AT_NS = 36000

BANK, COMMIT_BUSY = 0x01, 0x02                      # STATUS
TAKEN, REFUSED, ACCESS, LOST = 0x020, 0x040, 0x080, 0x100    # IRQ_FLAGS and IRQ_ENABLE
COMMIT_FLAGS = TAKEN | REFUSED | ACCESS | LOST
ACCESS_FLAGS = 0x0F                                 # ACCESS_STATUS


def build():
    scn = Scenario("commit_lost", 0, osc_ppm=-1.5, card_ppm=(20.0, -30.0, 10.0, 0.0),
                   card_skew=((0, 1, 0), (2, 0, 0), (0, 0, 1), (0, 0, 0)))
    expect = []

    def read(name, mask, value, what, at=None):
        scn.read_reg(name, at=at)
        expect.append({"index": len(scn.spi) - 1, "field": "rdata", "mask": mask, "value": value,
                       "what": what})

    def place(frame, offset_ns):
        return start + frame * PERIOD_NS + offset_ns

    def first_frame_after(sched_ns, offset_ns):
        return -(-(sched_ns - start - offset_ns) // PERIOD_NS)

    def reset_scheduler(frame):
        landed = scn.tb_time(place(frame, RESET_AT_NS))
        at = landed - (SPI_TRANSFER_NS - SPI_GAP_NS - SPI_HOLD_NS) + 20
        if scn.write_reg("RESET_CTRL", 1 << RESET_BITS["sched"], at=at) > at + 1:
            raise ValueError(f"commit_lost: the scheduler reset in frame {frame} is written late")
        return landed

    scn.boot()
    scn.write_reg("IRQ_ENABLE", LOST)
    read("IRQ_ENABLE", 0x1FF, LOST, "commit lost interrupt enabled")

    # TABLE A
    flows = []
    for index, (card, slot, group) in enumerate(FLOWS):
        F = 48 * group
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, K * F, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=100, mask=1 << index, ring_slots=8))
    ring_layout(flows)
    commit_a = scn.plan_commit(flows)
    start = commit_a + 30000
    for flow in flows:
        flow.first_start = Fraction(start + 400 * flow.index)
    scn.stage(flows)
    scn.commit(commit_a)
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank after table A", at=scn.busy_until)
    read("IRQ_FLAGS", COMMIT_FLAGS, TAKEN, "commit taken flag after table A")
    scn.write_reg("IRQ_FLAGS", COMMIT_FLAGS)

    # RESET WELL AFTER A TAKEN COMMIT
    # Table A's COMMIT record was passed at least 20 us before, so nothing is lost.
    quiet = first_frame_after(scn.sched_time(scn.spi_free) + 20000, RESET_AT_NS)
    reset_scheduler(quiet)
    read("IRQ_FLAGS", COMMIT_FLAGS, 0, "no flag after a reset with no commit pending")
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank after the first scheduler reset")
    read("ACCESS_STATUS", ACCESS_FLAGS, 0, "no access flag after the first scheduler reset")
    scn.write_reg("ACCESS_STATUS", 0xFF)

    # TABLE C, LOST TO A RESET
    # Flows 1 and 2 are removed. The commit is due in the frame after the reset and
    # repeated a frame later, so the turns of the two flows in between are compared
    # with the model.
    table_c = [flows[0]]
    scn.stage(table_c, receivers=[0])
    lost_frame = first_frame_after(scn.sched_time(scn.spi_free + 3 * SPI_TRANSFER_NS + 3000),
                                   RESET_AT_NS)
    scn.commit(place(lost_frame + 1, COMMIT_AT_NS))
    read("STATUS", BANK | COMMIT_BUSY, BANK | COMMIT_BUSY, "commit_busy while table C is pending")
    landed = reset_scheduler(lost_frame)

    # The reset ends the wait, and the shadow bank still holds table C.
    scn.commits.pop()
    scn.shadow ^= 1
    scn.busy_until = landed
    read("IRQ_FLAGS", COMMIT_FLAGS, LOST, "commit lost flag after the reset")
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank and commit_busy after the lost commit")
    scn.write_reg("IRQ_FLAGS", LOST)
    read("IRQ_FLAGS", LOST, 0, "commit lost flag after clearing")
    read("ACCESS_STATUS", ACCESS_FLAGS, 0, "no access flag after the second scheduler reset")
    scn.write_reg("ACCESS_STATUS", 0xFF)

    # TABLE C REPEATED
    written = len(scn.spi)
    scn.stage(table_c, receivers=[0])
    if len(scn.spi) != written:
        raise ValueError("commit_lost: the repeated commit would write the shadow bank again")
    repeat_frame = max(lost_frame + 2, first_frame_after(scn.plan_commit(table_c), COMMIT_AT_NS))
    commit_c = place(repeat_frame, COMMIT_AT_NS)
    scn.commit(commit_c)
    read("STATUS", BANK | COMMIT_BUSY, 0, "bank after the repeated commit", at=scn.busy_until)
    read("IRQ_FLAGS", COMMIT_FLAGS, TAKEN, "commit taken flag after the repeated commit")

    # LINES
    # Every flow sends through the frame of the repeated commit, and flow 0 a frame
    # longer until every flow is stopped.
    for flow in flows:
        last = repeat_frame + (1 if flow.index == 0 else 0)
        for n in range(last + 1):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LINE_LEAD_NS)

    end = place(repeat_frame + 1, COMMIT_AT_NS)
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MISSING", "LINES"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"commits": 3, "runs": 3, "no_skips": True, "no_missing": True, "bound": True,
                  "spi_expect": expect}
    return scn

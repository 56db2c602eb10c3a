import copy
from fractions import Fraction

from vpkt_scen import (RESET_BITS, SPI_GAP_NS, SPI_HOLD_NS, SPI_TRANSFER_NS, Flow, Scenario, flow_address,
                       ring_layout)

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


def build(variant=0):
    if variant == 1:
        return build_core_resets()
    if variant:
        raise ValueError(f"commit_lost has no variant {variant}")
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


# CORE RESETS AND A LATE SCHEDULER RESET
# The core resets land in the blanking too, past the builder's window after the last
# turn, and end more than the window before the next frame's first line at 48 us. The
# second one holds for 15.6 us (RESET_HOLD 390), so that its commit falls 7.9 us inside
# it at either end, 1.7 us more than the window.
CORE_AT_NS = 26000
LONG_CORE_AT_NS = 25300
LONG_COMMIT_AT_NS = 33200
LONG_HOLD = 390
SHORT_HOLD = 16
# The last scheduler reset must rise after the scheduler has written the COMMIT record,
# one scheduler cycle into the slot that takes the commit, and before the core passes
# it about 85 ns later. It is placed on the oscillator edge 20 to 60 ns into that slot,
# with the commit time 100 ns before the slot. That needs the slot grid to a few ns. The
# second scheduler run of this plan starts its slot at testbench time 484,315.03 ns with
# scheduling time 482,720 ns (slot 2 of the probe's time records), and its slots advance
# at the oscillator's rate.
GRID_TB_NS = Fraction("484315.03")
GRID_SCHED_NS = 482720
LATE_COMMIT_AT_NS = 30000
LATE_COMMIT_LEAD_NS = 100
LATE_RESET_NS = (20, 60)
CORE_NS = 8
OSC_NS = 40
DECODE_STAGES = 2                    # registered address stages of the core decoder
# A reset write ends WRITE_PHASE_NS after the time it is placed for, and its pulse toggles
# the handshake into the oscillator domain on core edge DECODE_STAGES + 6 after that. For
# a write placed on an oscillator edge the toggle then comes one core cycle before the
# second oscillator edge after it, never on one, and the stretcher rises on the fifth.
WRITE_PHASE_NS = 28 - DECODE_STAGES * CORE_NS
STRETCH_EDGES = 5
STRETCH_RISE_NS = (DECODE_STAGES + 5.5) * CORE_NS + 3.5 * OSC_NS    # last SCLK edge to the stretcher, within 24 ns
BUSY = 0x01                          # ACCESS_STATUS busy, also the status byte of every transfer
OUTCOME = TAKEN | REFUSED | LOST


def build_core_resets():
    scn = Scenario("commit_lost:1", 0, osc_ppm=2.0, card_ppm=(-25.0, 15.0, 40.0, 0.0),
                   card_skew=((1, 0, 0), (0, 0, 2), (0, 1, 0), (0, 0, 0)))
    expect = []

    def read(name, mask, value, what, at=None):
        scn.read_reg(name, at=at)
        expect.append({"index": len(scn.spi) - 1, "field": "rdata", "mask": mask, "value": value,
                       "what": what})

    def place(frame, offset_ns):
        return start + frame * PERIOD_NS + offset_ns

    def first_frame_after(sched_ns, offset_ns):
        return -(-(sched_ns - start - offset_ns) // PERIOD_NS)

    def reset(domain, landed):
        at = landed - (SPI_TRANSFER_NS - SPI_GAP_NS - SPI_HOLD_NS) + WRITE_PHASE_NS
        if scn.write_reg("RESET_CTRL", 1 << RESET_BITS[domain], at=at) > at + 1:
            raise ValueError(f"commit_lost:1: the {domain} reset at {landed:.0f} ns is written late")
        return landed

    def lost(landed):
        scn.commits.pop()
        scn.shadow ^= 1
        scn.busy_until = landed

    def taken(bank, what):
        read("STATUS", BANK | COMMIT_BUSY, bank, f"bank after {what}", at=scn.busy_until)
        read("IRQ_FLAGS", OUTCOME, TAKEN, f"commit taken flag after {what}")
        scn.write_reg("IRQ_FLAGS", COMMIT_FLAGS)

    scn.boot()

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
    taken(BANK, "table A")

    # CORE RESET, THEN A SCHEDULER RESET BEFORE THE COMMIT TIME
    # Table C removes flows 1 and 2. The shadow write refused after the core reset moves
    # flow 0 to another destination, which a design that took it would send after the
    # repeated commit.
    table_c = [flows[0]]
    scn.stage(table_c, receivers=[0])
    core_frame = first_frame_after(scn.sched_time(scn.spi_free + 4 * SPI_TRANSFER_NS + 3000), CORE_AT_NS)
    scn.commit(place(core_frame + 1, COMMIT_AT_NS))
    read("STATUS", BANK | COMMIT_BUSY, BANK | COMMIT_BUSY, "commit_busy while table C is pending")
    landed = reset("core", scn.tb_time(place(core_frame, CORE_AT_NS)))
    read("STATUS", BANK | COMMIT_BUSY, BANK | COMMIT_BUSY, "commit_busy after the core reset",
         at=landed + 2000)
    refused = len(scn.spi)
    scn.write(flow_address(0, "DEST"), flows[0].dest ^ 0x100, note="FLOW.DEST.0 while pending")
    read("ACCESS_STATUS", BUSY, BUSY, "busy flag of the shadow write after the core reset")
    cleared = len(scn.spi)
    scn.write_reg("ACCESS_STATUS", 0xFF)
    for index in range(refused + 1, cleared + 1):
        expect.append({"index": index, "field": "status", "mask": BUSY, "value": BUSY,
                       "what": "status byte after the shadow write refused after the core reset"})

    landed = reset("sched", scn.tb_time(place(core_frame + 1, RESET_AT_NS)))
    lost(landed)
    read("IRQ_FLAGS", OUTCOME, LOST, "commit lost flag after a core reset and a scheduler reset")
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank and commit_busy after the lost commit")
    scn.write_reg("IRQ_FLAGS", COMMIT_FLAGS)
    read("IRQ_FLAGS", LOST, 0, "commit lost flag after clearing")
    scn.write_reg("ACCESS_STATUS", 0xFF)

    written = len(scn.spi)
    scn.stage(table_c, receivers=[0])
    if len(scn.spi) != written:
        raise ValueError("commit_lost:1: the repeated commit would write the shadow bank again")
    repeat_c = max(core_frame + 3, first_frame_after(scn.plan_commit(table_c), COMMIT_AT_NS))
    scn.commit(place(repeat_c, COMMIT_AT_NS))
    taken(0, "the repeated table C")

    # COMMIT TAKEN IN A CORE RESET
    # Table D brings flows 1 and 2 back with a new epoch, from two frames after the core
    # reset. Flow 0 keeps its state.
    returned = []
    hold_frame = first_frame_after(scn.sched_time(scn.spi_free) + 130000, LONG_CORE_AT_NS)
    for flow in flows[1:]:
        again = copy.copy(flow)
        again.epoch = 2
        again.first_frame = flow.first_frame + hold_frame + 2
        again.first_start = Fraction(place(hold_frame + 2, 400 * flow.index))
        returned.append(again)
    table_d = [flows[0]] + returned
    scn.stage(table_d, receivers=[0, 1, 2])
    scn.commit(place(hold_frame, LONG_COMMIT_AT_NS))
    read("STATUS", BANK | COMMIT_BUSY, COMMIT_BUSY, "commit_busy while table D is pending")
    scn.write_reg("RESET_HOLD", LONG_HOLD)
    landed = reset("core", scn.tb_time(place(hold_frame, LONG_CORE_AT_NS)))
    release = landed + WRITE_PHASE_NS + STRETCH_RISE_NS + OSC_NS * LONG_HOLD
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank after a commit taken in a core reset", at=release + 1500)
    read("IRQ_FLAGS", OUTCOME, TAKEN, "commit taken flag after a commit taken in a core reset")
    read("ACCESS_STATUS", 0x0F, 0, "no access flag after the long core reset")
    scn.write_reg("IRQ_FLAGS", COMMIT_FLAGS)
    scn.write_reg("RESET_HOLD", SHORT_HOLD)
    scn.busy_until = release

    # SCHEDULER RESET JUST AFTER THE COMMIT TIME
    # Table E is table C again, which the shadow bank still holds. The scheduler takes it
    # and raises commit_taken, and the reset comes before the core has passed the record,
    # so the scheduler returns to table D.
    written = len(scn.spi)
    scn.stage(table_c, receivers=[0])
    if len(scn.spi) != written:
        raise ValueError("commit_lost:1: table E would write the shadow bank")
    late_frame = first_frame_after(scn.sched_time(scn.spi_free + 2 * SPI_TRANSFER_NS + 3000),
                                   LATE_COMMIT_AT_NS)
    slot_ns = place(late_frame, LATE_COMMIT_AT_NS)
    slot_ns += (GRID_SCHED_NS - slot_ns) % 128
    scn.commit(slot_ns - LATE_COMMIT_LEAD_NS)
    osc = 1 + Fraction(scn.osc_ppm) / 10**6
    slot_tb = GRID_TB_NS + (slot_ns - GRID_SCHED_NS) / osc
    edge = 40 / osc
    rise = (-(-(slot_tb + LATE_RESET_NS[0] - edge / 2) // edge)) * edge + edge / 2
    if rise > slot_tb + LATE_RESET_NS[1]:
        raise ValueError("commit_lost:1: no oscillator edge in the window after the COMMIT record")
    landed = float(rise - STRETCH_EDGES * edge)
    reset("sched", landed)
    lost(landed)
    read("IRQ_FLAGS", OUTCOME, TAKEN | LOST, "taken and lost flags after a reset just after the commit")
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank after a reset just after the commit")
    scn.write_reg("IRQ_FLAGS", COMMIT_FLAGS)
    scn.write_reg("ACCESS_STATUS", 0xFF)

    repeat_e = max(late_frame + 2, first_frame_after(scn.plan_commit(table_c), COMMIT_AT_NS))
    scn.commit(place(repeat_e, COMMIT_AT_NS))
    taken(0, "the repeated table E")

    # LINES
    # Each flow sends in the frames where its table has it, flow 0 a frame longer than
    # the others, until every flow is stopped.
    for n in range(repeat_e + 2):
        scn.frame_lines(flows[0], flows[0].first_frame + n, lead_ns=LINE_LEAD_NS)
    for flow in flows[1:]:
        for n in range(repeat_c + 1):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LINE_LEAD_NS)
    for flow in returned:
        for n in range(repeat_e - hold_frame - 1):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=LINE_LEAD_NS)

    end = place(repeat_e + 1, COMMIT_AT_NS)
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MISSING", "LINES"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"commits": 5, "runs": 3, "no_skips": True, "no_missing": True, "bound": True,
                  "spi_expect": expect}
    return scn

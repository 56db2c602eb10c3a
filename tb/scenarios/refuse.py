import copy

from vpkt_scen import Flow, Scenario, receiver_address, ring_layout

PERIOD_NS = 100000
LINES = 4
SPACING_NS = 6000
TAU_MIN = 2500
TOLERANCE = 4000
LINE_LEAD_NS = 16000

BUSY = 0x01                 # ACCESS_STATUS busy, also the status byte of every transfer
COMMIT_BUSY = 0x02          # STATUS commit_busy
BANK = 0x01                 # STATUS bank
TAKEN, REFUSED = 0x20, 0x40  # IRQ_FLAGS commit_taken and commit_refused


def build():
    scn = Scenario("refuse", 0, osc_ppm=2.0, card_ppm=(-15.0, 30.0, 5.0, -40.0),
                   card_skew=((1, 0, 0), (0, 2, 0), (0, 0, 3), (2, 1, 0)))
    expect = []

    def read(name, mask, value, what, at=None):
        scn.read_reg(name, at=at)
        expect.append({"index": len(scn.spi) - 1, "field": "rdata", "mask": mask, "value": value,
                       "what": what})

    scn.boot()
    scn.write_reg("TAU_MIN", TAU_MIN)
    for receiver in range(4):
        scn.set_receiver(receiver, 1, TOLERANCE)
    # receiver 8 serves only a disabled flow, so its small tolerance never refuses a commit
    scn.set_receiver(8, 1, 100)

    # TABLE A
    flows = [Flow(index, index, 2 * index, 4 + index % 2, 200, 400, LINES, PERIOD_NS, SPACING_NS, 0,
                  first_frame=100 + 10 * index, mask=1 << index, ring_slots=12) for index in range(4)]
    parked = Flow(5, 1, 6, 5, 250, 500, LINES, PERIOD_NS, SPACING_NS, 0, mask=1 << 8, enable=False)
    ring_layout(flows + [parked])
    table_a = flows + [parked]
    commit_a = scn.plan_commit(table_a)
    start = commit_a + 30000
    for flow in flows:
        flow.first_start = start + 1300 * flow.index
    parked.first_start = start
    scn.stage(table_a)
    read("STATUS", BANK, 0, "bank before the first commit")
    scn.commit(commit_a)

    # A host clears the commit flag once the commit has been taken.
    read("STATUS", BANK | COMMIT_BUSY, BANK, "bank after the first commit", at=scn.busy_until)
    read("IRQ_FLAGS", TAKEN | REFUSED, TAKEN, "commit taken flag after the first commit")
    scn.write_reg("IRQ_FLAGS", TAKEN | REFUSED)

    # TABLE B
    # Flow 2 restarts with a new format and destination, flow 0 gains a receiver, and
    # receiver 1 of the enabled flow 1 falls one column below TAU_MIN.
    scn.set_receiver(4, 1, TOLERANCE)
    scn.set_receiver(1, 1, TAU_MIN - 1)
    flow0 = copy.copy(flows[0])
    flow0.mask = 0b10001
    flow2 = Flow(2, 2, 4, 6, 300, 600, LINES, PERIOD_NS, SPACING_NS, 0, first_frame=500, mask=1 << 2,
                 epoch=2, dest=0xD00000F2, ring_base=flows[2].ring_base, ring_slots=8)
    table_b = [flow0, flows[1], flow2, flows[3], parked]
    commit_b = scn.plan_commit(table_b, margin_ns=20000)

    # The corrected commit lands in the blanking of every flow, so no line meets its
    # COMMIT record in the core.
    frame = -(-(commit_b + 60000 - start - 35000) // PERIOD_NS)
    commit_c = start + frame * PERIOD_NS + 35000
    flow2.first_start = commit_c + 40000
    scn.stage(table_b)
    scn.commit(commit_b)

    # The refused commit leaves the banks as they were, so the shadow still holds table B.
    scn.shadow ^= 1
    scn.commits.pop()

    # A shadow write while the commit is pending is refused. It carries the fix, so a
    # design that takes it would also take the commit.
    write_index = len(scn.spi)
    scn.write(receiver_address(1), 1 | (TAU_MIN << 16), note="RX.1 while pending")
    read("STATUS", COMMIT_BUSY | BANK, COMMIT_BUSY | BANK, "commit_busy while the commit is pending")
    if scn.spi_free + 2000 > scn.tb_time(commit_b):
        raise ValueError("refuse: the pending commit leaves no room for its checks")

    # REFUSAL SEEN BY THE HOST
    read("STATUS", COMMIT_BUSY | BANK, BANK, "bank and commit_busy after the refusal", at=scn.busy_until)
    read("IRQ_FLAGS", TAKEN | REFUSED, REFUSED, "commit refused flag")
    read("ACCESS_STATUS", BUSY, BUSY, "busy flag of the write refused while pending")
    scn.write_reg("IRQ_FLAGS", TAKEN | REFUSED)
    clear_index = len(scn.spi)
    scn.write_reg("ACCESS_STATUS", 0xFF)
    read("IRQ_FLAGS", REFUSED, 0, "commit refused flag after clearing")

    # TABLE B CORRECTED
    scn.set_receiver(1, 1, TAU_MIN)
    scn.stage(table_b)
    read("ACCESS_STATUS", BUSY, 0, "busy flag after the corrected shadow write")
    scn.commit(commit_c)
    read("STATUS", COMMIT_BUSY | BANK, 0, "bank after the corrected commit", at=scn.busy_until)
    read("IRQ_FLAGS", TAKEN | REFUSED, TAKEN, "commit taken flag after the corrected commit")

    # Every transfer from the refused write to the clear shows the busy flag in its status byte.
    for index in range(write_index + 1, clear_index + 1):
        expect.append({"index": index, "field": "status", "mask": BUSY, "value": BUSY,
                       "what": "status byte after the write refused while pending"})

    # LINES
    end = commit_c + 2 * PERIOD_NS

    def lines(flow, first, until):
        frame = first
        while True:
            for line in range(flow.lines):
                due = flow.packet_time(frame, line * flow.K)
                if due > until:
                    return
                scn.line(flow, frame, line, scn.tb_time(due) - LINE_LEAD_NS, deadline=scn.tb_time(due))
            frame += 1

    for flow in (flow0, flows[1], flows[3]):
        lines(flow, flow.first_frame, end)
    lines(flows[2], flows[2].first_frame, commit_c)
    lines(flow2, flow2.first_frame, end)
    planned = sum(len(card["rows"]) for card in scn.cards)
    scn.clear_window(scn.tb_time(commit_c) - 3000, scn.tb_time(commit_c) + 11000)
    if sum(len(card["rows"]) for card in scn.cards) != planned:
        raise ValueError("refuse: a line meets the corrected commit")

    scn.spi_free = max(scn.spi_free, scn.busy_until)
    scn.stop_all(end)
    scn.read_counters([0, 1, 2, 3], at=scn.tb_time(end) + 10000,
                      names=("PACKETS", "LATE_SKIPS", "MISSING", "STALE", "LINES"))
    scn.read_counters([2], names=("WAIT_DROPS",), prefix="FLOW_ERR")
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"commits": 3, "refused": 1, "no_skips": True, "no_missing": True, "bound": True,
                  "spi_expect": expect}
    return scn

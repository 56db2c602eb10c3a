from fractions import Fraction

from vpkt_scen import RESET_BITS, Flow, Scenario, ring_layout

# The second is shortened to 250 us, the shortest period at which the loop stays linear
# (SLEW x P = 25 ns), so the figures of the specification apply in ns per period.
PPS_NS = 250000
IRQ_HOLDOVER = 1 << 4
REF_HOLDOVER = 1 << 2
STATE_MASK = 0x3
HOLD, ACQUIRE, LOCKED = 1, 2, 3

# card, slot, pixel group, F, L: two flows on every card
FLOWS = [
    (0, 0, 4, 240, 480), (0, 4, 5, 250, 500),
    (1, 1, 6, 240, 480), (1, 5, 3, 240, 480),
    (2, 2, 4, 200, 400), (2, 6, 15, 240, 480),
    (3, 3, 5, 200, 400), (3, 7, 6, 204, 408),
]
PERIOD_NS = 100000
LINES = 6
SPACING_NS = 3000


class ServoScenario(Scenario):
    """A scenario whose timing configuration can also carry the oscillator's start phase."""

    osc_phase = None

    def save(self, run_dir):
        run_dir = super().save(run_dir)
        if self.osc_phase is not None:
            (run_dir / "timing.cfg").write_text(f"{self.osc_ppm} {self.pps_period_ns} 1000 {self.osc_phase}\n")
        return run_dir


def start(name, osc_ppm, pps_ns=PPS_NS, osc_phase=None):
    scn = ServoScenario(name, 0, osc_ppm=osc_ppm, card_ppm=(15.0, -60.0, 40.0, -5.0),
                        card_skew=((0, 0, 0), (1, 0, 2), (3, 0, 1), (0, 0, 0)), pps_period_ns=pps_ns)
    scn.osc_phase = osc_phase
    scn.boot(at=5000.0)
    # PPS_PERIOD must be in place before the first edge at t = P
    scn.write_reg("PPS_PERIOD", pps_ns)
    scn.write_reg("IRQ_ENABLE", IRQ_HOLDOVER)
    scn.servo = {}
    scn.expect = []
    return scn


def edge(scn, update):
    """Testbench time of the 1PPS edge of update n (the first edge is update 1)."""
    return update * scn.pps_period_ns


def traffic(scn, until_tb):
    """Eight flows on four cards from a commit after lock to until_tb."""
    flows = []
    for index, (card, slot, group, F, L) in enumerate(FLOWS):
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, L, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=3000 + 10 * index, mask=1 << index, ring_slots=10))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    begin = commit_ns + 30000
    for flow in flows:
        flow.first_start = Fraction(begin + 800 * flow.index)
    scn.stage(flows)
    scn.commit(commit_ns)
    frames = 0
    while scn.tb_time(begin + (frames + 1) * PERIOD_NS) < until_tb:
        frames += 1
    for flow in flows:
        for frame in range(flow.first_frame, flow.first_frame + frames):
            scn.frame_lines(flow, frame, lead_ns=12000)
    end = begin + (frames - 1) * PERIOD_NS + LINES * 2 * SPACING_NS + 4000
    return flows, end


def read_expect(scn, name, mask, value, what, at=None):
    index = len(scn.spi)
    scn.read_reg(name, at=at)
    scn.expect.append({"index": index, "field": "rdata", "mask": mask, "value": value, "what": what})


def status_after(scn, update, state, what):
    """SERVO_STATUS.state read a little after the update of one edge."""
    read_expect(scn, "SERVO_STATUS", STATE_MASK, state, what, at=edge(scn, update) + 8000)


def holdover_seen(scn, at, what):
    """Holdover as the host sees it: the reference status, the interrupt flag, then its clear."""
    read_expect(scn, "REF_STATUS", REF_HOLDOVER, REF_HOLDOVER, f"holdover flag, {what}", at=at)
    read_expect(scn, "IRQ_FLAGS", IRQ_HOLDOVER, IRQ_HOLDOVER, f"holdover interrupt, {what}")
    read_expect(scn, "SERVO_STATUS", STATE_MASK, HOLD, f"servo in holdover, {what}")
    scn.write_reg("IRQ_FLAGS", IRQ_HOLDOVER)
    read_expect(scn, "IRQ_FLAGS", IRQ_HOLDOVER, 0, f"holdover interrupt cleared, {what}")


def outage(scn, source, begin, end):
    scn.reference_outage(source, begin, end)


def shift_pps(scn, at, shift_ns):
    scn.timing.append((float(at), 2, int(shift_ns)))


def time_reset(scn, at):
    # The time domain's reset returns PPS_PERIOD to a second, so the host writes it again
    scn.write_reg("RESET_CTRL", 1 << RESET_BITS["time"], at=at)
    scn.write_reg("PPS_PERIOD", scn.pps_period_ns, at=at + 10000)


def finish(scn, flows, end, last_update):
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "LATE_SKIPS", "MISSING"))
    scn.duration_ns = max(scn.spi_free + 2000, edge(scn, last_update) + 6000)
    scn.servo.setdefault("updates", last_update)
    scn.checks = {"no_skips": True, "no_missing": True, "bound": True, "servo": scn.servo,
                  "spi_expect": scn.expect}
    return scn

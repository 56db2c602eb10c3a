from fractions import Fraction

from vpkt_scen import Flow, Scenario, ring_layout, to_fixed

# Scheduling time gains 800 ppm on the slot grid, so the wheel cursor crosses two
# buckets in one slot every 1,250 slots, while the oscillator is 5 ppm fast.
STEER_PPM = 800
FLOWS = [
    (0, 1, 4, 320, 640),
    (1, 0, 5, 400, 800),
    (2, 5, 6, 384, 768),
    (3, 2, 15, 300, 600),
]
LINES = 8
SPACING_NS = Fraction(2000000, 601)      # 3,327.8 ns, not a whole number of slots
PERIOD_NS = 80000


def build():
    scn = Scenario("drift", 0, osc_ppm=5.0, card_ppm=(-30.0, 45.0, 0.0, 15.0))
    scn.boot()
    # 800 ppm is outside the servo's band, so the servo is switched off and the host steers
    scn.write_reg("SERVO_CTRL", 0)
    increment_ns, increment_frac = to_fixed(Fraction(128) * (1 + Fraction(STEER_PPM, 10**6)))
    scn.write_reg("STEER_INC_FRAC", increment_frac)
    scn.write_reg("STEER_INC_NS", increment_ns)
    # scheduling ns per testbench ns once the new increment is in use
    scn.rate = Fraction(increment_ns * (1 << 32) + increment_frac, 128 << 32) * (1 + Fraction(5, 10**6))
    scn.offset = Fraction(scn.spi_free) - scn.sched_time_at_power_up(scn.spi_free) / scn.rate

    flows = []
    for index, (card, slot, group, F, L) in enumerate(FLOWS):
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, L, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=40, mask=1 << index, ring_slots=16))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    for flow in flows:
        flow.first_start = start + 700 * flow.index
    scn.stage(flows)
    scn.commit(commit_ns)
    frames = 8
    for flow in flows:
        for frame in range(40, 40 + frames):
            scn.frame_lines(flow, frame, lead_ns=12000)

    # holdover for 40 us in the middle, then the reference returns
    scn.reference_outage(0, scn.tb_time(start + 3 * PERIOD_NS), scn.tb_time(start + 3 * PERIOD_NS + 40000))

    end = start + (frames - 1) * PERIOD_NS + LINES * 2 * SPACING_NS + 4000
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "LATE_SKIPS", "MISSING"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"no_skips": True, "no_missing": True, "bound": True}
    return scn

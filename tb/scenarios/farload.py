from vpkt_scen import Flow, Scenario, ring_layout

# card, slot, pixel group, F, L
FLOWS = [
    (0, 2, 4, 200, 400),
    (1, 6, 5, 250, 500),
    (2, 1, 6, 240, 480),
    (3, 4, 3, 180, 540),
]
PERIOD_NS = 100000
LINES = 4
SPACING_NS = 6000
INCREMENT = 300              # columns, under the 360-column spacing less 200 ppm
TOLERANCE = 1000             # four flows due together need 534 columns
# The time of day is set a minute ahead with every flow disabled, and the scheduler reset
# loads it. The load passes 2^32 and 2^35 ns, every stale next-send time and several
# hundred thousand revolutions of the wheel. The reset also restarts the slot count and the
# raw columns, so the stale link free of a long idle gap cannot be reached this way.
JUMP_NS = 60 * 10**9
HORIZON_NS = 131072          # one revolution of the wheel
# After the load flows 0 and 3 are due together and also feed receiver 4, so it is charged
# in consecutive slots while its tolerance is still above link time, which has restarted
# from zero. Its thresholds then wrap below zero in the limiter's compare window.
SHARED_RECEIVER = 4
SHARED_INCREMENT = 150       # the pair's merged spacing is 3 us, 180 columns
SHARED_TOLERANCE = 60000


def build():
    scn = Scenario("farload", 0, osc_ppm=3.0, card_ppm=(-12.0, 25.0, 0.0, 40.0),
                   card_skew=((1, 0, 2), (0, 0, 0), (2, 1, 0), (0, 3, 1)))
    scn.boot()
    flows = []
    for index, (card, slot, group, F, L) in enumerate(FLOWS):
        scn.set_receiver(index, INCREMENT, TOLERANCE)
        flows.append(Flow(index, card, slot, group, F, L, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=10, mask=1 << index, ring_slots=12))
    ring_layout(flows)

    # TRAFFIC BEFORE THE LOAD
    commit = scn.plan_commit(flows)
    start = commit + 30000
    for flow in flows:
        flow.first_start = start + 1300 * flow.index
    scn.stage(flows)
    scn.commit(commit)
    for flow in flows:
        for frame in (10, 11):
            scn.frame_lines(flow, frame, lead_ns=16000)
    stop = start + PERIOD_NS + 75000
    scn.stop_all(stop)

    # LOAD A MINUTE AHEAD
    load = stop + JUMP_NS
    release = scn.reload_time(load)

    # TRAFFIC AFTER THE LOAD
    # The first turns come 32 us after the commit, so no line reaches the core before it
    # has passed the COMMIT record. Flow 2 starts past the wheel's horizon.
    scn.spi_free = max(scn.spi_free, release + 10000)
    for flow in flows:
        flow.first_frame = 20
    resume = scn.plan_commit(flows, margin_ns=40000)
    for flow in flows:
        flow.first_start = resume + 32000 + 1300 * flow.index
    flows[2].first_start = resume + 32000 + 2 * PERIOD_NS + 2600
    flows[3].first_start = flows[0].first_start
    for flow in (flows[0], flows[3]):
        flow.mask |= 1 << SHARED_RECEIVER
    scn.set_receiver(SHARED_RECEIVER, SHARED_INCREMENT, SHARED_TOLERANCE)
    if scn.tb_time(resume + 40000) - release > SHARED_TOLERANCE * 50 / 3:
        raise ValueError("farload: link time passes the shared receiver's tolerance before its first turn")
    if flows[2].first_start - resume <= HORIZON_NS:
        raise ValueError("farload: flow 2 must start past the wheel's horizon")
    if resume - stop < JUMP_NS:
        raise ValueError("farload: the commit after the load is not past the jump")
    scn.stage(flows)
    scn.commit(resume)
    target = flows[2].packet_time(21, LINES * flows[2].K - 1)
    frames = {}
    for flow in flows:
        frames[flow.index] = range(20, next(n for n in range(20, 40) if flow.packet_time(n, 0) > target))
        for frame in frames[flow.index]:
            scn.frame_lines(flow, frame, lead_ns=16000)
    end = int(max(f.packet_time(frames[f.index][-1], LINES * f.K - 1) for f in flows)) + 4000
    for flow in flows:
        if flow.packet_time(frames[flow.index][-1] + 1, 0) < end + 2000:
            raise ValueError(f"farload: flow {flow.index} has a frame across the final stop")

    scn.spi_free = max(scn.spi_free, scn.busy_until)
    scn.stop_all(end)

    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "LATE_SKIPS", "MISSING"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"commits": 4, "runs": 2, "no_skips": True, "no_missing": True, "bound": True,
                  "burst": True, "design_no_late": True}
    return scn

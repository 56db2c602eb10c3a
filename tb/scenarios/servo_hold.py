import servo_kit as kit

OSC_PPM = -63.1
LAST_UPDATE = 44
AFTER_EDGE_NS = 60000


def build():
    scn = kit.start("servo_hold", OSC_PPM)
    flows, end = kit.traffic(scn, kit.edge(scn, LAST_UPDATE) - 20000)
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")

    # The frequency step is update 2, so the average has its sixteenth sample by update 19.
    holds = []

    # 10 MHz alone for two periods
    begin = kit.edge(scn, 20) + AFTER_EDGE_NS
    kit.outage(scn, 0, begin, begin + 2 * scn.pps_period_ns)
    kit.holdover_seen(scn, begin + 10000, "10 MHz lost")
    holds.append({"start": begin, "kind": "ref"})
    kit.read_expect(scn, "REF_STATUS", kit.REF_HOLDOVER, 0, "10 MHz back", at=kit.edge(scn, 23) + 8000)

    # 1PPS alone: edges 29 to 32 missing, holdover when E moves on half a period after edge 29
    begin = kit.edge(scn, 28) + AFTER_EDGE_NS
    kit.outage(scn, 1, begin, kit.edge(scn, 33) - AFTER_EDGE_NS)
    kit.holdover_seen(scn, kit.edge(scn, 31) + 10000, "1PPS lost")
    holds.append({"start": begin, "kind": "pps"})
    kit.status_after(scn, 37, kit.LOCKED, "locked again after the 1PPS returns")

    # both
    begin = kit.edge(scn, 38) + AFTER_EDGE_NS
    kit.outage(scn, 0, begin, begin + 2 * scn.pps_period_ns)
    kit.outage(scn, 1, begin, begin + 2 * scn.pps_period_ns)
    kit.holdover_seen(scn, begin + 10000, "both lost")
    holds.append({"start": begin, "kind": "both"})

    scn.servo.update({"lock_update": 6, "steady": [(12, 20)], "holds": holds, "updates": 36})
    return kit.finish(scn, flows, end, LAST_UPDATE)

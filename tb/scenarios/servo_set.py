import servo_kit as kit

OSC_PPM = -63.1
LAST_UPDATE = 26
TIME_OF_DAY_NS = 1766000000 * 10**9


def build():
    scn = kit.start("servo_set", OSC_PPM)
    flows, end = kit.traffic(scn, kit.edge(scn, LAST_UPDATE) - 20000)
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")

    # the host sets the time of day between updates 20 and 21, then the 10 MHz is lost
    scn.write_reg("TIME_SET_HI", TIME_OF_DAY_NS >> 32, at=kit.edge(scn, 20) + 100000)
    scn.write_reg("TIME_SET_LO", TIME_OF_DAY_NS & 0xFFFFFFFF)
    scn.write_reg("TIME_CTRL", 1)
    begin = kit.edge(scn, 21) + 60000
    kit.outage(scn, 0, begin, begin + 2 * scn.pps_period_ns)
    kit.holdover_seen(scn, begin + 10000, "10 MHz lost after a time set")
    scn.servo.update({"lock_update": 6, "updates": 24,
                      "holds": [{"start": begin, "kind": "ref"}]})
    return kit.finish(scn, flows, end, LAST_UPDATE)

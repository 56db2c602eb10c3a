import servo_kit as kit

OSC_PPM = -63.1
LAST_UPDATE = 26
GAP_NS = 250


def build():
    scn = kit.start("servo_gap", OSC_PPM)
    flows, end = kit.traffic(scn, kit.edge(scn, LAST_UPDATE) - 20000)
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")

    # two 10 MHz edges missing between updates 20 and 21, shorter than a loss
    gap = kit.edge(scn, 20) + 100025
    kit.outage(scn, 0, gap, gap + GAP_NS)
    kit.read_expect(scn, "REF_STATUS", kit.REF_HOLDOVER, 0, "no holdover for a short gap", at=gap + 5000)
    begin = kit.edge(scn, 21) + 60000
    kit.outage(scn, 0, begin, begin + 2 * scn.pps_period_ns)
    kit.holdover_seen(scn, begin + 10000, "10 MHz lost after a gap")
    scn.servo.update({"lock_update": 6, "updates": 24,
                      "holds": [{"start": begin, "kind": "ref"}]})
    return kit.finish(scn, flows, end, LAST_UPDATE)

import servo_kit as kit

OSC_PPM = 100.0
LAST_UPDATE = 20


def build():
    scn = kit.start("servo_reset", OSC_PPM)
    flows, end = kit.traffic(scn, kit.edge(scn, LAST_UPDATE) - 20000)
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")

    # The time domain alone is reset between updates 12 and 13. Its frequency step comes
    # two updates after the first edge that follows, with no record before it.
    kit.time_reset(scn, kit.edge(scn, 12) + 100000)
    kit.status_after(scn, 13, kit.ACQUIRE, "acquiring after the time reset")
    scn.servo.update({"lock_update": 6, "reset_trim_zero": True, "updates": 19})
    return kit.finish(scn, flows, end, LAST_UPDATE)

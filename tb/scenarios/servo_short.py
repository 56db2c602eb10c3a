import servo_kit as kit

# The shortest PPS_PERIOD the specification allows, with the oscillator where one period
# is 24,997.8 time-clock cycles, so the frequency step reads its capture error.
OSC_PPM = -87.5
PPS_NS = 250000
OSC_PHASE_NS = 0.0
LAST_UPDATE = 24


def build():
    scn = kit.start("servo_short", OSC_PPM, pps_ns=PPS_NS, osc_phase=OSC_PHASE_NS)
    flows, end = kit.traffic(scn, kit.edge(scn, LAST_UPDATE) - 20000)
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")
    scn.servo.update({"lock_update": 6, "steady": [(12, LAST_UPDATE)], "phase_origin": True,
                      "updates": LAST_UPDATE})
    return kit.finish(scn, flows, end, LAST_UPDATE)

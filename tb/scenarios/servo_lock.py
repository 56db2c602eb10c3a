import servo_kit as kit

# oscillator ppm of each variant, the ends of the required range
OSC_PPM = [100.0, -100.0]
LAST_UPDATE = 16


def build(variant=0):
    scn = kit.start("servo_lock" + (f":{variant}" if variant else ""), OSC_PPM[variant])
    flows, end = kit.traffic(scn, kit.edge(scn, LAST_UPDATE) - 20000)

    # LOCKED follows the sixth update, 5 P after the first edge
    kit.status_after(scn, 5, kit.ACQUIRE, "acquiring after five updates")
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")
    kit.read_expect(scn, "REF_STATUS", kit.REF_HOLDOVER, 0, "no holdover once locked")
    scn.servo.update({"lock_update": 6, "steady": [(12, LAST_UPDATE)], "phase_origin": True,
                      "updates": LAST_UPDATE})
    return kit.finish(scn, flows, end, LAST_UPDATE)

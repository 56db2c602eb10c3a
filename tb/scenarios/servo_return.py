import servo_kit as kit

# Variant 0: both references are lost, the 1PPS comes back 95 ns late, and the 1PPS alone
# is lost again during the slew. Variant 1: the 1PPS comes back 130 us late, beyond a
# quarter period, so the servo must hold until the host sets the time.
OSC_PPM = [100.0, 37.7]
SHIFT_NS = [95, 130000]
LAST_UPDATE = [34, 26]
AFTER_EDGE_NS = 60000
FAR_BIT = 1 << 5
TIME_OF_DAY_NS = 1766000000 * 10**9


def build(variant=0):
    scn = kit.start("servo_return" + (f":{variant}" if variant else ""), OSC_PPM[variant])
    last = LAST_UPDATE[variant]
    flows, end = kit.traffic(scn, kit.edge(scn, last) - 20000)
    kit.status_after(scn, 6, kit.LOCKED, "locked after six updates")
    loss = 20 if variant == 0 else 12

    begin = kit.edge(scn, loss) + AFTER_EDGE_NS
    kit.outage(scn, 0, begin, begin + 2 * scn.pps_period_ns)
    kit.outage(scn, 1, begin, begin + 2 * scn.pps_period_ns)
    kit.shift_pps(scn, begin + 1000, SHIFT_NS[variant])
    kit.holdover_seen(scn, begin + 10000, "both lost")
    holds = [{"start": begin, "kind": "both", "shift": SHIFT_NS[variant], "moved": variant == 0}]
    scn.servo.update({"lock_update": 6, "holds": holds, "updates": 28 if variant == 0 else 12})

    if variant == 0:
        # the slew needs two updates of 25 ns before the 1PPS is lost alone
        scn.servo["slew"] = 6
        begin = kit.edge(scn, loss + 4) + AFTER_EDGE_NS
        kit.outage(scn, 1, begin, kit.edge(scn, loss + 9) - AFTER_EDGE_NS)
        holds.append({"start": begin, "kind": "pps"})
        return kit.finish(scn, flows, end, last)

    # the first edge back is loss + 3, 130 us late
    back = kit.edge(scn, loss + 3) + SHIFT_NS[variant]
    kit.read_expect(scn, "SERVO_STATUS", FAR_BIT | kit.STATE_MASK, FAR_BIT | kit.HOLD, "held far from the 1PPS",
                    at=back + 10000)
    kit.read_expect(scn, "IRQ_FLAGS", kit.IRQ_HOLDOVER, kit.IRQ_HOLDOVER, "holdover interrupt raised again")
    set_at = kit.edge(scn, loss + 5) + 100000
    scn.servo["quiet"] = (back, set_at)
    scn.write_reg("TIME_SET_HI", TIME_OF_DAY_NS >> 32, at=set_at)
    scn.write_reg("TIME_SET_LO", TIME_OF_DAY_NS & 0xFFFFFFFF)
    scn.write_reg("TIME_CTRL", 1)
    kit.read_expect(scn, "SERVO_STATUS", FAR_BIT | kit.STATE_MASK, kit.LOCKED, "locked again after the set",
                    at=kit.edge(scn, loss + 12) + SHIFT_NS[variant] + 8000)
    return kit.finish(scn, flows, end, last)

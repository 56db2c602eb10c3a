import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from vpkt_model import servo as steering  # noqa: E402

# FIGURES OF THE SPECIFICATION
PHASE_TRUE_NS = 7.5 + 1.0             # time of day at the 1PPS pin against E, steady state
CAPTURE_SPREAD_NS = 5.0               # a capture is 20 to 30 ns after its pin edge
HOLD_DRIFT_NS = 0.75                  # holdover drift per 1PPS period, from the sixteenth sample
CAPTURE_PAIR_NS = 12.0                # two captures of +-5 ns and their 1 ns floors
SLEW = 54975581                       # 100 ppm of 128 ns, 2^-32 ns a slot
BAND = 109951162
TRIM_LIMIT_NS = 63
LOCK_UPDATE = 6                       # LOCKED follows the sixth update
REF_LOSS_NS = 40 * 10 + 4 * 10 + 100  # 40 cycles without an edge, synchronizer and update
UPDATE_LATENCY_NS = 3000              # 1PPS pin edge to the end of its update
SYNC_CYCLES = 2                       # capture at the second edge after the one that sees the pin
EDGE_TIE_NS = 0.005                   # record times are printed to 1 ps


def pps_plan(stimulus):
    """1PPS pin edges of the plan with their phase shifts, and the outage rows."""
    period = float(stimulus["pps_period_ns"])
    rows = sorted((float(t), int(source), int(level)) for t, source, level in stimulus.get("timing", []))
    edges, t, shift = [], period, 0.0
    while t + shift <= float(stimulus["duration_ns"]):
        shift = next((float(level) for when, source, level in reversed(rows)
                      if source == 2 and when <= t + shift), 0.0)
        levels = [level for when, source, level in rows if source == 1 and when <= t + shift]
        if not levels or levels[-1]:
            edges.append(t + shift)
        t += period
    return edges


def ideal_increment(osc_ppm):
    return steering.NOMINAL / (1 + osc_ppm * 1e-6)


def rate_error(increment, osc_ppm):
    """Time of day gained per testbench ns while the increment is in use."""
    return increment * (1 + osc_ppm * 1e-6) / steering.NOMINAL - 1


def clock_phase(times, period):
    """Phase of the time clock from the update records, or None if they are off one grid."""
    if len(times) < 2:
        return None
    phases = [t % period for t in times]
    base = phases[0]
    for phase in phases:
        offset = (phase - base + period / 2) % period - period / 2
        if abs(offset) > 0.05:
            return None
    return base


def check(logs, errors, summary):
    """Steering figures of the specification, on the probe's servo records."""
    stimulus = logs["stimulus"]
    want = stimulus["checks"]["servo"]
    osc = float(stimulus["osc_ppm"])
    period = float(stimulus["pps_period_ns"])
    rows = [r for r in logs["probe"] if r[0] in ("servo", "servo_event", "time_reset")]
    try:
        parsed = [steering.parse_record(r) for r in rows]
        steps = list(steering.follow(rows))
    except ValueError as error:
        errors.append(f"servo check: {error}")
        return

    # An update that takes the origin moves E to its own capture less the mean delay, so
    # against the new E its edge reads the mean delay and not the error it logged.
    for (kind, _, f), (_, _, _, _, _, before, after) in zip(parsed, steps):
        if kind == "servo":
            taken = after.origin_valid and not before.origin_valid
            f["pps_error_after"] = steering.PPS_DELAY_NS if taken else f["update"].pps_error
    updates = [(t, f) for kind, t, f in parsed if kind == "servo"]
    events = [(t, f) for kind, t, f in parsed if kind == "servo_event"]
    edges = pps_plan(stimulus)
    summary["servo_checked_updates"] = len(updates)
    if len(updates) < want.get("updates", 1):
        errors.append(f"servo check: {len(updates)} updates logged, the plan needs {want.get('updates', 1)}")
        return

    def edge_of(t):
        before = [edge for edge in edges if 0 <= t - edge <= UPDATE_LATENCY_NS]
        return before[-1] if before else None

    # LOCK
    if "lock_update" in want:
        locked = next((index for index, (_, f) in enumerate(updates) if f["state_after"] == steering.LOCKED), None)
        if locked is None or locked + 1 != want["lock_update"]:
            errors.append(f"servo: LOCKED at update {None if locked is None else locked + 1}, "
                          f"the specification gives update {want['lock_update']} (5 P after the first edge)")
        summary["servo_lock_update"] = None if locked is None else locked + 1

    # STEADY-STATE PHASE ERROR
    clock = 10.0 / (1 + osc * 1e-6)
    phase = clock_phase([t for t, _ in updates], clock)
    worst_measured = worst_true = 0.0
    for first, last in want.get("steady", []):
        for index in range(first - 1, min(last, len(updates))):
            t, f = updates[index]
            e = f["update"].pps_error - 25
            worst_measured = max(worst_measured, abs(e))
            if abs(e) > PHASE_TRUE_NS + CAPTURE_SPREAD_NS:
                errors.append(f"servo update {index + 1} at {t:.0f} ns: measured phase error {e} ns, more than "
                              f"{PHASE_TRUE_NS + CAPTURE_SPREAD_NS} ns")
            pin = edge_of(t)
            if phase is None or pin is None:
                continue
            # A pin edge on a clock edge, within the grid's own rounding, is taken at that
            # edge or the next, so the placement nearer E is used.
            first = math.ceil((pin - phase) / clock)
            if abs(phase + first * clock - pin) <= EDGE_TIE_NS:
                first = min((first, first + 1), key=lambda k: abs(e + 25.5 - (phase + (k + SYNC_CYCLES) * clock - pin)))
            capture = phase + (first + SYNC_CYCLES) * clock
            true = e + 25.5 - (capture - pin)
            worst_true = max(worst_true, abs(true))
            if abs(true) > PHASE_TRUE_NS + 0.5:
                errors.append(f"servo update {index + 1} at {t:.0f} ns: time of day at the 1PPS pin "
                              f"{true:+.1f} ns from E, more than {PHASE_TRUE_NS} ns")
    if want.get("steady"):
        summary["servo_phase_measured_ns"] = worst_measured
        summary["servo_phase_true_ns"] = round(worst_true, 2) if phase is not None else "no clock phase"
        if phase is None:
            errors.append("servo: update records are not on one time-clock grid, the true phase cannot be placed")

    # HOLDOVER, DRIFT AND RETURN
    holds = [(t, f) for t, f in events if f["event"] == "hold"]
    backs = [(t, f) for t, f in events if f["event"] == "back"]
    for plan in want.get("holds", []):
        start = plan["start"]
        limit = start + REF_LOSS_NS if plan["kind"] != "pps" else start + 3 * period + UPDATE_LATENCY_NS
        if plan["kind"] == "pps":
            # absent when E moves on with no edge, half a period after the missed one
            last = max((edge for edge in edges if edge < start), default=0.0)
            limit = last + 1.5 * period + UPDATE_LATENCY_NS
        hold = next(((t, f) for t, f in holds if start <= t <= limit), None)
        if hold is None:
            errors.append(f"servo: no holdover within {limit - start:.0f} ns of the {plan['kind']} loss at {start:.0f} ns")
            continue
        t_hold, f_hold = hold
        if not f_hold["sent"]:
            errors.append(f"servo: holdover at {t_hold:.0f} ns sent no record")
            continue
        average = f_hold["increment"]
        drift = rate_error(average, osc) * period
        # the n-th sample of the average has weight 2^-w, w = min(ceil(log2 n), a)
        since = max([t for kind, t, f in parsed if kind == "time_reset" and t < t_hold] or [0.0])
        samples = sum(1 for t, f in updates if since < t < t_hold and f["update"].freq_valid) - 1
        if samples >= 1:
            weight = min(math.ceil(math.log2(samples)), updates[0][1]["settings"].average)
            bound = CAPTURE_PAIR_NS * 2.0 ** -weight
            summary.setdefault("servo_hold_drift_ns", []).append((round(drift, 3), samples, bound))
            if abs(drift) > bound:
                errors.append(f"servo: holdover at {t_hold:.0f} ns runs at {drift:+.2f} ns a period after "
                              f"{samples} samples, more than {bound}")
        else:
            errors.append(f"servo: holdover at {t_hold:.0f} ns before the average has a sample")
        if f_hold["trim"] != 0:
            errors.append(f"servo: holdover record at {t_hold:.0f} ns carries a trim of {f_hold['trim']}")

        if not plan.get("moved", True):
            continue

        # realized drift from the last update before the loss to the first after the return
        before = [(t, f) for t, f in updates if t < start]
        back = next((t for t, _ in backs if t > t_hold), None)
        after = [(t, f) for t, f in updates if back is not None and t > back]
        if not before or not after:
            errors.append(f"servo: no update on both sides of the loss at {start:.0f} ns")
            continue
        t_before, f_before = before[-1]
        t_after, f_after = after[0]
        pin_before, pin_after = edge_of(t_before), edge_of(t_after)
        if pin_before is None or pin_after is None:
            errors.append(f"servo: updates around the loss at {start:.0f} ns follow no 1PPS edge")
            continue
        increment_before = f_before["increment"] if f_before["sent"] else average
        # the last increment may run until E moves on, the average after that
        kept = min(1.5 * period, t_hold - pin_before)
        expected = rate_error(increment_before, osc) * kept + rate_error(average, osc) * (pin_after - pin_before - kept)
        moved = (f_after["update"].pps_error - f_before["pps_error_after"]) - plan.get("shift", 0)
        allowed = CAPTURE_PAIR_NS + abs(drift) * (pin_after - pin_before) / period
        summary.setdefault("servo_hold_moved_ns", []).append(round(moved - expected, 1))
        if abs(moved - expected) > allowed:
            errors.append(f"servo: over the loss at {start:.0f} ns the time of day moved {moved:+d} ns against the "
                          f"1PPS, {expected:+.1f} ns expected from the last increment for one period and the "
                          f"average after it, more than {allowed:.1f} ns apart")

    # SLEW AFTER A RETURN
    if want.get("slew"):
        worst = 0
        for t_back, _ in backs:
            hold = [(t, f) for t, f in holds if t < t_back and f["sent"]]
            if not hold:
                continue
            # 100 ppm against the reference, widened by the average's own figure
            limit = SLEW / steering.NOMINAL + HOLD_DRIFT_NS / period
            later = [f for t, f in updates if t > t_back and f["sent"]]
            for f in later[:want["slew"]]:
                rate = abs(rate_error(f["increment"], osc))
                worst = max(worst, rate)
                if rate > limit:
                    errors.append(f"servo: the time of day slews at {rate * 1e6:.1f} ppm after the return at "
                                  f"{t_back:.0f} ns, more than {limit * 1e6:.1f} ppm")
        summary["servo_slew_ppm"] = round(worst * 1e6, 2)

    # A RETURN BEYOND P/4 DOES NOT STEER
    if "quiet" in want:
        begin, end = want["quiet"]
        sent = [t for t, f in updates + events if begin <= t <= end and f.get("sent")]
        if sent:
            errors.append(f"servo: a record sent at {sent[0]:.0f} ns after a return beyond P/4, before the host "
                          "set the time")

    # BAND AND TRIMS
    for t, f in updates + events:
        if f.get("sent") and abs(f["increment"] - steering.NOMINAL) > BAND:
            errors.append(f"servo: increment at {t:.0f} ns outside the 200 ppm band")
    for r in logs["probe"]:
        if r[0] == "increment" and len(r) > 4:
            trim = steering.to_signed(int(r[4], 16), 40)
            if abs(trim) > TRIM_LIMIT_NS << 32:
                errors.append(f"scheduler took a trim of {trim / 2**32:.1f} ns at {r[1]}")
    if want.get("reset_trim_zero"):
        resets = [t for kind, t, f in parsed if kind == "time_reset" and f["level"] == 0]
        for t_reset in resets:
            first = next((f for t, f in updates + events if t > t_reset and f.get("sent")), None)
            if first is None:
                errors.append(f"servo: no record after the time reset at {t_reset:.0f} ns")
            elif first["trim"] != 0:
                errors.append(f"servo: the first record after the time reset at {t_reset:.0f} ns carries a trim "
                              f"of {first['trim'] / 2**32:.2f} ns, the specification gives zero")
    if want.get("phase_origin"):
        measured = [f for _, f in updates if f["state"] in (steering.ACQUIRE, steering.LOCKED)]
        firsts = [f["update"].pps_error - 25 for f in measured[2:3]]
        summary["servo_first_error_ns"] = firsts

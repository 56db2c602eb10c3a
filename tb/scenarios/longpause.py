import json
import sys
import tempfile
from fractions import Fraction
from math import ceil
from pathlib import Path

from vpkt_scen import ROOT, Flow, Scenario, ring_layout

sys.path.insert(0, str(ROOT / "tb" / "top"))

import formats  # noqa: E402
import synthetic  # noqa: E402
import vpkt_check  # noqa: E402
import vpkt_model  # noqa: E402

# card, slot, line bytes, lines, frame period ns, first turn ns, card lead ns, ring rule
FLOWS = [
    (0, 0, 1500, 40, 800000, 0, 16000, "formats"),
    (0, 1, 1500, 40, 800000, 9600, 16000, "formats"),
    (1, 2, 1500, 40, 800000, 1200, 16000, "formats"),
    (1, 5, 1500, 40, 800000, 10800, 16000, "formats"),
    (2, 3, 1500, 40, 800000, 2400, 16000, "formats"),
    (2, 4, 1500, 40, 800000, 12000, 16000, "formats"),
    (3, 6, 750, 12, 528000, 100000, 11400, "schedule"),
    (3, 7, 750, 12, 528000, 104800, 11400, "schedule"),
]
GROUP = 5                                # 4:2:2 10-bit
SPACING_NS = 9600
INCREMENT = 575                          # columns, the 9.6 us spacing less 200 ppm
TOLERANCE = 3000                         # five increments, for the backlog after the pause
FIRST_FRAME = 5

# The pause outlasts the 273 us that the store holds at the full 720 MB/s, and the cards
# send 198,750 payload bytes during it, more than the 196,608 that the store holds.
PAUSE_AT_NS = 120000                     # after the first turn
PAUSE_NS = 400000
PAUSE_LATE_NS = 50000 - 17 * 64         # lateness limit less the lead, rounded up columns
RECOVERY_NS = 100000                     # after the pause, every turn is sent again
# The model reports a ring hazard when a line claims the last free slot of a ring within
# 48 slots of the fragment that freed it. Lines of the flows with small rings therefore
# reach the ring about 7.9 us after each late skip (49.03 us after a turn), and their
# frames lie away from the end of the pause.


def ring_slots(line_bytes, lines, period_ns, rule):
    """Ring slots by the rule of the format tables, or a ring that only covers the schedule."""
    fragments = ceil(line_bytes / 1440)
    fmt = formats.Format("longpause", "", "", GROUP, GROUP, line_bytes, lines, Fraction(period_ns),
                         Fraction(SPACING_NS * fragments))
    if rule == "formats":
        return fmt.ring_slots
    return 2 * fmt.fragments + 2


def build():
    scn = Scenario("longpause", 0, osc_ppm=3.0, card_ppm=(20.0, -10.0, 0.0, 40.0),
                   card_skew=((0, 1, 2), (2, 0, 0), (0, 3, 1), (1, 1, 0)))
    scn.boot()
    flows = []
    for index, (card, slot, line_bytes, lines, period, _, _, rule) in enumerate(FLOWS):
        scn.set_receiver(index, INCREMENT, TOLERANCE)
        fragments = ceil(line_bytes / 1440)
        F = GROUP * ceil(line_bytes / (fragments * GROUP))
        flows.append(Flow(index, card, slot, GROUP, F, line_bytes, lines, period, SPACING_NS, 0,
                          first_frame=FIRST_FRAME, mask=1 << index,
                          ring_slots=ring_slots(line_bytes, lines, period, rule)))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    end = start + FLOWS[0][4]
    for flow, row in zip(flows, FLOWS):
        flow.first_start = start + row[5]
    scn.stage(flows)
    scn.commit(commit_ns)
    for flow, row in zip(flows, FLOWS):
        frame = FIRST_FRAME
        while flow.packet_time(frame, flow.lines * flow.K - 1) < end - 4000:
            scn.frame_lines(flow, frame, lead_ns=row[6])
            frame += 1

    pause_from = start + PAUSE_AT_NS
    scn.pause_at(scn.tb_time(pause_from), scn.tb_time(pause_from + PAUSE_NS))

    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000,
                      names=("PACKETS", "LATE_SKIPS", "MISSING", "STALE", "LINES"))
    scn.read_counters(flows, names=("LINES_DROPPED",), prefix="FLOW_ERR")
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"late_skips": True, "lines_dropped": True, "bound": True, "burst": True}
    check_outcome(scn, flows)
    return scn


# OUTCOME
# The checker compares the design with the model decision by decision and counter by
# counter. Here the model's own outcome for this plan, on an ideal slot grid, is held to
# what the specification states for a long pause, so a match means the design does it too.
def model_outcome(scn):
    with tempfile.TemporaryDirectory() as folder:
        scn.save(folder)
        stimulus = json.loads((Path(folder) / "stimulus.json").read_text())
        synthetic.write_logs(folder, stimulus)
        logs = vpkt_check.load_run(folder)
        grid = vpkt_check.Grid(logs["probe"])
        scenario = vpkt_check.build_scenario(logs, grid, [])
    records = list(vpkt_model.records(vpkt_model.run_scenario(scenario)))
    return scenario, records


def check_outcome(scn, flows):
    scenario, records = model_outcome(scn)
    problems = []

    def now(slot):
        return vpkt_check.time_of_slot(scenario, 0, slot) >> 32

    pauses = [e for e in scenario["runs"][0]["events"] if e["kind"] == "pause"]
    if [e["on"] for e in pauses] != [True, False]:
        raise ValueError(f"longpause: pause events {pauses}")
    pause_on, pause_off = pauses[0]["slot"], pauses[1]["slot"]
    paused_from, paused_to = now(pause_on), now(pause_off)

    decisions = [r for r in records if r["type"] == "decision" and r["kind"] in ("SEND", "SKIP")]
    counters = {r["flow"]: r for r in records if r["type"] == "flow_counters"}
    empty = {(r["flow"], r["seq"]) for r in records if r["type"] == "packet" and r["empty"]}
    hazards = [r for r in records if r["type"] == "hazard"]

    # nothing leaves while paused, and turns are kept until the stated point
    for d in decisions:
        age = now(d["slot"]) - d["next_ns"]
        if not pause_on <= d["slot"] < pause_off:
            continue
        if d["kind"] == "SEND":
            problems.append(f"flow {d['flow']} sent at slot {d['slot']} while paused")
        elif not PAUSE_LATE_NS < age <= PAUSE_LATE_NS + 8 * 128:
            problems.append(f"flow {d['flow']} skipped {age} ns after its turn while paused")

    # every turn due in the pause, up to the stated point before its end, is skipped as late
    due_in_pause = [d for d in decisions if paused_from <= d["next_ns"] < paused_to - PAUSE_LATE_NS - 1000]
    late = [d for d in due_in_pause if d["kind"] == "SKIP" and d["reason"] == 0]
    if not due_in_pause or len(late) != len(due_in_pause):
        problems.append(f"{len(late)} of {len(due_in_pause)} turns due in the pause skipped as late")
    first_late = min((d["slot"] for d in late), default=None)
    if first_late is None or not 0 < now(first_late) - paused_from - PAUSE_LATE_NS < 2 * SPACING_NS:
        problems.append(f"first late skip at slot {first_late}, pause from slot {pause_on}")

    # rings by the format tables never fill, rings for the schedule alone do
    for flow in flows:
        dropped = counters[flow.index]["lines_dropped"]
        rule = FLOWS[flow.index][7]
        if (rule == "formats") != (dropped == 0):
            problems.append(f"flow {flow.index} with a {rule} ring of {flow.ring_slots} slots dropped {dropped} lines")

    # the schedule recovers, and no turn is skipped or empty before the pause
    for d in decisions:
        if d["next_ns"] < paused_from or d["next_ns"] >= paused_to + RECOVERY_NS:
            if d["kind"] != "SEND" or (d["flow"], d["seq"]) in empty:
                problems.append(f"flow {d['flow']} turn at {d['next_ns']} ns is a {d['kind']}"
                                f"{' with no fragment' if d['kind'] == 'SEND' else ''}")
    if not any(d["kind"] == "SEND" and d["next_ns"] >= paused_to + RECOVERY_NS for d in decisions):
        problems.append("no turn sent after the recovery time")

    # the counters of every flow are compared, so no hazard may touch them
    problems += [f"model hazard {h['kind']} on flow {h.get('flow')}: {h.get('detail')}" for h in hazards]

    # the rings fit their partitions, so the store cannot overflow
    for card in range(4):
        words = sum(f.ring_words() for f in flows if f.card == card)
        if words > 6144:
            problems.append(f"card {card} rings take {words} words")

    if problems:
        raise ValueError("longpause: " + "; ".join(problems[:8]))

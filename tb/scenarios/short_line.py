import json
import sys
import tempfile
from pathlib import Path

from vpkt_scen import ROOT, Flow, Scenario, ring_layout, short_bytes

sys.path.insert(0, str(ROOT / "tb" / "top"))

import synthetic  # noqa: E402
import vpkt_check  # noqa: E402
import vpkt_model  # noqa: E402

FIRST_FRAME = 700
LINES = 5

# card, slot, pixel group, F, L; the pad of a whole line is 0, 1, 2 and 2
FLOWS = [(0, 0, 4, 500, 500), (2, 1, 6, 180, 520), (1, 2, 5, 200, 555), (3, 0, 3, 240, 240)]

# Lines 1 and 3 of both frames are short by 1, 3, 4 and 6 bytes, which leaves a pad of
# 0, 1 or 2 on every flow. A line one byte short keeps the column count of L on the
# first two flows, so only its CRC with the other pad shows the error.
SHORT = {FIRST_FRAME: {1: 1, 3: 3}, FIRST_FRAME + 1: {1: 4, 3: 6}}

# Line 2 of flow 2's second frame carries 400 of its 555 bytes. Its last payload byte
# falls in the two data columns that the receiver holds back, so fragment 1 is lost as
# well as fragment 2.
REACH = (2, FIRST_FRAME + 1, 2, 155)


def build():
    scn = Scenario("short_line", 0, osc_ppm=-2.0, card_ppm=(30.0, -15.0, 0.0, 60.0),
                   card_skew=((1, 0, 2), (0, 2, 0), (3, 0, 1), (0, 0, 0)))
    scn.boot()
    flows = []
    for index, (card, slot, group, F, L) in enumerate(FLOWS):
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, L, LINES, 80000, 4000, 0,
                          first_frame=FIRST_FRAME, mask=1 << index, ring_slots=12))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    for flow in flows:
        flow.first_start = commit_ns + 30000 + 1700 * flow.index
    scn.stage(flows)
    scn.commit(commit_ns)

    for flow in flows:
        for frame, short in SHORT.items():
            if (flow.index, frame) == REACH[:2]:
                short = {**short, REACH[2]: REACH[3]}
            scn.frame_lines(flow, frame, lead_ns=14000, short=short)

    end = int(max(f.packet_time(FIRST_FRAME + 1, f.lines * f.K - 1) for f in flows)) + 3000
    scn.stop_all(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MISSING", "LINES"))
    scn.read_counters(flows, names=("LENGTH_ERRORS", "CRC_ERRORS"), prefix="FLOW_ERR")
    for card in range(4):
        scn.read_reg("CARD.LENGTH_ERRORS", card)
        scn.read_reg("CARD.CRC_ERRORS", card)
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"missing": True, "length_errors": True, "no_skips": True, "bound": True}
    check_outcome(scn, flows)
    return scn


# OUTCOME
# The model's outcome for this plan, on an ideal slot grid, must lose the last fragment
# of every short line, and fragment 1 of the REACH line, and send every other fragment.
# The comparison with the design then holds the design to the same outcome.
def model_outcome(scn):
    with tempfile.TemporaryDirectory() as folder:
        scn.save(folder)
        stimulus = json.loads((Path(folder) / "stimulus.json").read_text())
        synthetic.write_logs(folder, stimulus)
        # the synthetic card logs carry every line at its full length
        for card, info in enumerate(stimulus["cards"]):
            log = Path(folder) / f"card{card}.log"
            records = []
            for text in log.read_text().splitlines():
                fields = text.split()
                if fields[0] == "line":
                    text += f" {short_bytes(info['rows'][int(fields[1])])}"
                records.append(text)
            log.write_text("\n".join(records) + "\n")
        logs = vpkt_check.load_run(folder)
        grid = vpkt_check.Grid(logs["probe"])
        scenario = vpkt_check.build_scenario(logs, grid, [])
    return list(vpkt_model.records(vpkt_model.run_scenario(scenario)))


def check_outcome(scn, flows):
    records = model_outcome(scn)
    problems = [f"model hazard {r['kind']} on flow {r.get('flow')}: {r.get('detail')}"
                for r in records if r["type"] == "hazard"]
    counters = {r["flow"]: r for r in records if r["type"] == "flow_counters"}
    for flow in flows:
        lost = {(frame, line, flow.K - 1) for frame, short in SHORT.items() for line in short}
        lines = len(lost)
        if flow.index == REACH[0]:
            lost |= {(REACH[1], REACH[2], fragment) for fragment in (1, 2)}
            lines += 1
        turns = [r for r in records if r["type"] == "packet" and r["flow"] == flow.index]
        empty = {vpkt_model.tag_fields(r["tag"]) for r in turns if r["empty"]}
        if empty != lost:
            problems.append(f"flow {flow.index} empty turns {sorted(empty)}, expected {sorted(lost)}")
        if len(turns) != len(SHORT) * LINES * flow.K:
            problems.append(f"flow {flow.index} has {len(turns)} turns")
        c = counters[flow.index]
        if (c["missing"], c["length_errors"], c["lines"]) != (len(lost), lines, len(SHORT) * LINES):
            problems.append(f"flow {flow.index} counts {c['missing']} missing, {c['length_errors']} "
                            f"length errors and {c['lines']} lines")
    if problems:
        raise ValueError("short_line: " + "; ".join(problems[:8]))

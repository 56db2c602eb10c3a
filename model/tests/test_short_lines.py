import pytest

import vpkt_model
from conftest import WRONG
from scenario_kit import counters, flow, frame_lines, run, scenario

FIRST, SPACING, PERIOD = 40000, 6000, 120000


def empty_turns(out, flow_index):
    return [vpkt_model.tag_fields(p["tag"])[1:] for p in out["packet"]
            if p["flow"] == flow_index and p["empty"]]


def run_lines(F, L, marks):
    """One frame of four lines, K = 2, with the items of marks merged into lines by number."""
    writes = flow(0, first=FIRST, spacing=SPACING, period=PERIOD, lines=4, F=F, L=L, ring_slots=8)
    lines = frame_lines(0, 0, FIRST, PERIOD, SPACING, 2, 4, L, lead=16000)
    for number, extra in marks.items():
        lines[number].update(extra)
    out = run(scenario(writes, {0: lines}, 2000))
    assert not [h for h in out["hazard"] if h["scope"] == "bytes"]
    return out


# LENGTH ERRORS
# Line 1 carries 401 payload bytes against 800, so its last two data columns hold
# payload bytes 399 and 400, and fragment 0 (400 bytes) is lost with them. Line 2 is
# one byte short in as many columns (pad 1 against 0), and loses its last fragment only.
def test_short_line_loses_the_fragments_of_its_last_two_columns():
    out = run_lines(400, 800, {1: {"bytes": 401}, 2: {"bytes": 799}})
    assert empty_turns(out, 0) == [(1, 0), (1, 1), (2, 1)]
    c = counters(out, 0)
    assert (c["packets"], c["missing"], c["lines"]) == (5, 3, 4)
    assert c["length_errors"] == 2 + WRONG
    assert out["card_counters"][0]["length_errors"] == 2


# The receiver keeps every payload byte of a frame whose length is right, its last two
# columns included, even when the CRC is wrong.
def test_crc_error_of_a_whole_line_loses_nothing():
    out = run_lines(400, 800, {1: {"crc_error": True}})
    assert empty_turns(out, 0) == []
    c = counters(out, 0)
    assert (c["packets"], c["crc_errors"], c["length_errors"]) == (8, 1, 0)


# ABORTS
# 411 bytes sent (137 columns) and no /T/: 402 payload bytes left the card, but the
# last two columns are lost, so only 396 reach the store and fragment 0 is not whole.
@pytest.mark.parametrize("sent, whole", [(402, False), (408, True)])
def test_aborted_line_loses_its_last_two_columns(sent, whole):
    out = run_lines(400, 800, {1: {"aborted": True, "bytes": sent}})
    assert empty_turns(out, 0) == ([(1, 1)] if whole else [(1, 0), (1, 1)])
    assert counters(out, 0)["length_errors"] == 1

import json
import sys
import zlib
from collections import Counter, defaultdict
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vpkt_model  # noqa: E402
import egress_check  # noqa: E402
import first_check  # noqa: E402
import hist_check  # noqa: E402
import lane_check  # noqa: E402
import link_check  # noqa: E402
import phase_check  # noqa: E402
import servo_check  # noqa: E402
import vpkt_regs  # noqa: E402
from vpkt_model import servo as steering  # noqa: E402
from vpkt_model.constants import BUILDER_WINDOW_SLOTS  # noqa: E402

SLOT_NS = 128
COLUMNS_PER_SLOT = Fraction(192, 25)
LATE_LIMIT_NS = 50133                 # 32 packet times of the requirements
LINK_SYNC_MAX_COLUMNS = 2             # offset of the egress counter against rawcol
# tx_bits to the bridge's first sample: one SCLK cycle into the ODDRX2F model, half an
# ECLK cycle, half a bit (6.67 + 1.67 + 0.83 ns)
PIN_COLUMNS = Fraction(55, 100)
SPI_LATENCY_NS = (0, 2000)            # last data edge to the scheduler's tables
PAUSE_LATENCY_NS = (0, 300)           # bridge_pause edge to the first slot that sees it
CARD_MUTE_NS = (0, 4000)              # card loss to the first muted slot
TABLE_BASE = vpkt_regs.TABLES["FLOW_TABLE"]["base"]
RX_BASE = vpkt_regs.TABLES["RX_TABLE"]["base"]
RECEIVERS = vpkt_regs.TABLES["RX_TABLE"]["entries"]
KINDS = {0: "SEND", 1: "SKIP", 2: "COMMIT", 3: "RESTART"}


class CheckError(Exception):
    pass


def rawcol(slot):
    return (192 * slot) // 25


# LOGS
def read_log(path, required=True):
    path = Path(path)
    if not path.exists():
        if required:
            raise CheckError(f"missing log {path.name}")
        return []
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def load_run(run_dir):
    run_dir = Path(run_dir)
    logs = {
        "stimulus": json.loads((run_dir / "stimulus.json").read_text()),
        "probe": read_log(run_dir / "probe.log"),
        "bridge": read_log(run_dir / "bridge.log"),
        "spi": read_log(run_dir / "spi.log"),
        "cards": [read_log(run_dir / f"card{c}.log") for c in range(4)],
    }
    if not logs["probe"] or logs["probe"][-1][0] != "end":
        raise CheckError("probe.log has no end record, the simulation did not finish")
    if not logs["bridge"] or logs["bridge"][-1][0] != "end":
        raise CheckError("bridge.log has no end record")
    if not any(r[0] == "done" for r in logs["spi"]):
        raise CheckError("the SPI plan did not finish")
    return logs


# SLOT GRID
class Grid:
    """Testbench time against the slot grid of every scheduler run."""

    def __init__(self, probe):
        self.releases = []
        self.asserts = []
        self.marks = defaultdict(list)
        run = -1
        for r in probe:
            if r[0] == "sched_reset":
                if r[2] == "0":
                    run += 1
                    self.releases.append(float(r[1]))
                elif run >= 0:
                    self.asserts.append((run, float(r[1])))
            elif r[0] == "slot" and run >= 0:
                self.marks[run].append((int(r[2]), float(r[1])))
        if not self.releases:
            raise CheckError("the scheduler never left reset")
        self.end = float(probe[-1][1])

        # one slot period for the whole simulation, from the longest run
        longest = max(self.marks, key=lambda k: self.marks[k][-1][0] - self.marks[k][0][0] if self.marks[k] else 0)
        marks = self.marks[longest]
        if len(marks) < 2:
            raise CheckError("too few slot records")
        (k0, t0), (k1, t1) = marks[0], marks[-1]
        self.period = (t1 - t0) / (k1 - k0)
        self.starts = []
        for run in range(len(self.releases)):
            marks = self.marks.get(run)
            if not marks:
                raise CheckError(f"scheduler run {run} has no slot records")
            k, t = marks[0]
            start = t - k * self.period
            for k, t in marks:
                if abs(start + k * self.period - t) > 0.05:
                    raise CheckError(f"run {run}: slot {k} at {t} is off the grid")
            self.starts.append(start)
        self.slots = []
        for run in range(len(self.starts)):
            limit = self.end
            for r, t in self.asserts:
                if r == run:
                    limit = t
                    break
            self.slots.append(int((limit - self.starts[run]) / self.period))

    def run_of(self, t):
        run = 0
        for index, start in enumerate(self.starts):
            if t >= start:
                run = index
        return run

    def slot_of(self, t, run=None):
        """Slot whose interval holds testbench time t."""
        run = self.run_of(t) if run is None else run
        return run, int((t - self.starts[run]) // self.period)

    def first_slot_after(self, t, run=None):
        run, slot = self.slot_of(t, run)
        return run, slot + 1

    def model_ns(self, t):
        """Oscillator ns from the release of the first run."""
        return Fraction(t - self.starts[0]).limit_denominator(1000) * SLOT_NS / Fraction(self.period).limit_denominator(100000)

    def column_time(self, run, column):
        return self.starts[run] + float(Fraction(column) / COLUMNS_PER_SLOT) * self.period


def ns_text(value):
    value = Fraction(round(Fraction(value) * 1000), 1000)
    return str(value.numerator) if value.denominator == 1 else f"{value.numerator}/{value.denominator}"


# DECISIONS
def decode_decision(text):
    value = int(text, 16)
    return {
        "next_ns": value & ((1 << 64) - 1),
        "start": (value >> 64) & 0xFFFFFFFF,
        "tag": (value >> 96) & 0xFFFFFFFF,
        "seq": (value >> 128) & 0xFFFF,
        "bank": (value >> 144) & 1,
        "flow": (value >> 145) & 0x1F,
        "reason": (value >> 150) & 3,
        "kind": KINDS.get((value >> 152) & 3, "BAD"),
        "bin": (value >> 154) & 0xF,
    }


# SCENARIO FOR THE MODEL
def spi_transfers(logs):
    transfers = []
    for r in logs["spi"]:
        if r[0] == "done":
            continue
        transfers.append({"start": float(r[0]), "end": float(r[1]), "command": int(r[2], 16),
                          "address": int(r[3], 16), "wdata": int(r[4], 16), "rdata": int(r[5], 16),
                          "status": int(r[6], 16)})
    return transfers


def build_scenario(logs, grid, notes):
    """Places every stimulus on the slot grid and returns the model's scenario."""
    probe = logs["probe"]
    runs = [{"start_ns": ns_text(grid.model_ns(grid.starts[r])), "slots": grid.slots[r], "events": []}
            for r in range(len(grid.starts))]

    def event(run, slot, **fields):
        if 0 <= run < len(runs) and 0 <= slot < grid.slots[run]:
            runs[run]["events"].append({"slot": slot, **fields})
        else:
            notes.append(f"event {fields} outside every run")

    # host writes: tables, tau_min and commits, each at the slot its last data edge reaches
    commit_hi = 0
    commit_probes = [(float(r[1]), int(r[2]), int(r[3], 16)) for r in probe if r[0] == "commit_req"]
    for transfer in spi_transfers(logs):
        if transfer["command"] != 0x02:
            continue
        address, data = transfer["address"], transfer["wdata"]
        landed = transfer["end"] - 20.0
        earliest = grid.slot_of(landed + SPI_LATENCY_NS[0])
        latest = grid.slot_of(landed + SPI_LATENCY_NS[1])
        run, slot = grid.first_slot_after(landed + SPI_LATENCY_NS[1] / 2)
        if TABLE_BASE <= address < TABLE_BASE + 0x200 or RX_BASE <= address < RX_BASE + RECEIVERS:
            event(run, slot, kind="write", address=address, data=data)
        elif address == vpkt_regs.REGISTERS["TAU_MIN"]["address"]:
            event(run, slot, kind="tau_min", value=data & 0xFFFF)
        elif address == vpkt_regs.REGISTERS["COMMIT_TIME_HI"]["address"]:
            commit_hi = data
        elif address == vpkt_regs.REGISTERS["COMMIT_TIME_LO"]["address"]:
            time = (commit_hi << 32) | data
            seen = [p for p in commit_probes if landed <= p[0] <= landed + SPI_LATENCY_NS[1] and p[2] == time]
            if not seen:
                raise CheckError(f"commit written at {landed:.0f} ns never reached the scheduler in time")
            run, slot = grid.slot_of(seen[0][0])
            event(run, slot + 1, kind="commit", time=time)
            if earliest[0] != latest[0]:
                notes.append(f"commit at {landed:.0f} ns spans a scheduler reset")

    # time loads, increments, levels and link syncs as the scheduler took them
    level = {}
    loads = defaultdict(list)
    times = defaultdict(list)
    for r in probe:
        kind = r[0]
        if kind not in ("time", "time_load", "increment", "pause", "egress_up", "core_up", "mute", "sync"):
            continue
        t = float(r[1])
        run = grid.run_of(t)
        slot = int(r[2])
        if kind == "time":
            times[run].append((slot, int(r[3], 16)))
        elif kind == "time_load":
            loads[run].append(slot)
        elif kind == "increment":
            value = int(r[3], 16)
            trim = steering.to_signed(int(r[4], 16), 40) if len(r) > 4 else None
            item = {"ns": value >> 32, "fraction": value & 0xFFFFFFFF}
            if trim is not None:
                item["trim"] = trim
            event(run, slot, kind="increment", **item)
        elif kind == "sync":
            runs[run].setdefault("syncs", []).append(slot)
        else:
            value = int(r[3], 16)
            key = (run, kind)
            previous = level.get(key)
            level[key] = value
            if kind == "pause":
                if previous is None and value == 0:
                    continue
                event(run, slot, kind="pause", on=bool(value))
            elif kind == "egress_up":
                runs[run].setdefault("egress", []).append((slot, value))
            elif kind == "core_up":
                runs[run].setdefault("core", []).append((slot, value))
            elif kind == "mute":
                if previous is None:
                    runs[run]["initial_mute"] = value
                    if run > 0:
                        # a new run starts with the levels it sees, as after a card change
                        for card in range(4):
                            event(run, slot, kind="card", card=card, up=not (value >> card) & 1)
                    continue
                for card in range(4):
                    if ((previous ^ value) >> card) & 1:
                        event(run, slot, kind="card", card=card, up=not (value >> card) & 1)

    board_pulses = [float(r[1]) for r in probe if r[0] == "board_reset" and r[2] == "0"
                    and float(r[1]) > grid.releases[0]]
    for run, info in enumerate(runs):
        # Scheduling time at slot 0 is taken back from the first recorded slot after the
        # load from which the time advances by the nominal increment. Nothing is enabled
        # before it, so the earlier slots do not matter.
        records = [(slot, value) for slot, value in times[run] if not loads[run] or slot > loads[run][0]]
        steady = [(slot, value) for index, (slot, value) in enumerate(records)
                  if all(v - value == (s - slot) * (128 << 32) for s, v in records[index:])]
        if not steady:
            raise CheckError(f"run {run}: no scheduling time recorded")
        slot, value = steady[0]
        info["time"] = list(divmod(value - slot * (128 << 32), 1 << 32))
        for load in loads[run][1:]:
            later = [(s, v) for s, v in times[run] if s > load]
            if later:
                info["events"].append({"slot": later[0][0], "kind": "time_load", "ns": later[0][1] >> 32,
                                       "fraction": later[0][1] & 0xFFFFFFFF})
        syncs = info.pop("syncs", [])
        egress = info.pop("egress", [])
        ups = [s for s, v in egress if v == 1]
        if syncs:
            info["sync_slot"] = syncs[0]
        if ups:
            info["egress_up_slot"] = ups[0]
        downs = [s for s, v in egress if v == 0 and ups and s > ups[0]]
        for down in downs:
            later_syncs = [s for s in syncs if s >= down]
            later_ups = [s for s in ups if s > down]
            if not later_syncs or not later_ups:
                notes.append(f"run {run}: egress left step at slot {down} and did not return")
                continue
            # a link test pattern takes the egress out of step as a reset does, but keeps
            # the packet FIFO up and starts at a column of its own
            try:
                pattern = link_check.model_event(logs, spi_transfers(logs), grid, run, down, later_syncs[0],
                                                 later_ups[0])
            except link_check.LinkError as error:
                raise CheckError(str(error))
            info["events"].append(pattern or {"slot": down, "kind": "egress_reset", "sync_slot": later_syncs[0],
                                              "up_slot": later_ups[0]})
        core = info.pop("core", [])
        # A board reset in mid-run resets the core with the scheduler, so the run after it
        # starts with a core reset that its core_up records cannot show.
        if run > 0 and any(grid.releases[run - 1] < t < grid.releases[run] for t in board_pulses):
            up = next((slot for slot, value in core if value == 1), 0)
            info["events"].append({"slot": 0, "kind": "core_reset", "release_slot": up})
        down = None
        for slot, value in core:
            if value == 0 and down is None:
                down = slot
            elif value == 1 and down is not None:
                if down > 0 or run > 0:
                    info["events"].append({"slot": down, "kind": "core_reset", "release_slot": slot})
                down = None
        info["events"].sort(key=lambda e: e["slot"])

    commits_at_resets(probe, grid, runs)
    cards = []
    initial = runs[0].pop("initial_mute", 0)
    for run in runs[1:]:
        run.pop("initial_mute", None)
    for card in range(4):
        cards.append({"card": card, "up": not (initial >> card) & 1, "lines": card_lines(logs, grid, card)})
    return {"runs": runs, "cards": cards}


def commits_at_resets(probe, grid, runs):
    """Whether the core passed a COMMIT record written just before a scheduler reset.

    The scheduler of the next run starts on the core's bank, so its first record tells.
    A run that leaves it open gets no statement, and the model reports a hazard. A record
    written in the slot that the reset cuts short gives the model that slot too.
    """
    made = defaultdict(list)
    for r in probe:
        if r[0] == "dec":
            made[grid.run_of(float(r[1]))].append((int(r[2]), decode_decision(r[4])))
    for run in range(len(runs) - 1):
        commits = [(slot, d) for slot, d in made[run] if d["kind"] == "COMMIT"]
        if not commits or grid.slots[run] - commits[-1][0] > BUILDER_WINDOW_SLOTS + 1:
            continue
        runs[run]["slots"] = max(runs[run]["slots"], commits[-1][0] + 1)
        if made[run + 1]:
            runs[run]["commit_passed"] = made[run + 1][0][1]["bank"] == commits[-1][1]["bank"]


def check_windows(logs, grid, errors):
    """The design took each asynchronous level in the slot window that the rules allow."""
    probe = logs["probe"]
    taken = defaultdict(list)
    for r in probe:
        if r[0] in ("pause", "mute"):
            run = grid.run_of(float(r[1]))
            taken[r[0]].append((grid.starts[run] + int(r[2]) * grid.period, int(r[3], 16)))
    for r in logs["bridge"]:
        if r[0] != "pause":
            continue
        t, level = float(r[1]), int(r[2])
        seen = [s for s, v in taken["pause"] if v == level and s >= t - 1.0]
        if not seen or seen[0] > t + PAUSE_LATENCY_NS[1] + grid.period:
            errors.append(f"bridge_pause {level} at {t:.0f} ns not taken within a slot")
    for card in range(4):
        for r in logs["cards"][card]:
            if r[0] != "loss":
                continue
            begin = float(r[3])
            # a card that is already down, training or lost, has no mute change to show
            before = [v for s, v in taken["mute"] if s < begin]
            if before and before[-1] >> card & 1:
                continue
            muted = [s for s, v in taken["mute"] if v >> card & 1 and s >= begin]
            if not muted or muted[0] > begin + CARD_MUTE_NS[1]:
                errors.append(f"card {card} lost at {begin:.0f} ns but not muted within "
                              f"{CARD_MUTE_NS[1]} ns")


def card_lines(logs, grid, card):
    lines = []
    for r in logs["cards"][card]:
        if r[0] != "line":
            continue
        err, length = int(r[7]), int(r[6])
        # a short line carries fewer payload bytes than its length field gives
        carried = length - (int(r[10]) if len(r) > 10 else 0)
        item = {"end_ns": ns_text(grid.model_ns(float(r[9]))), "slot": int(r[2]),
                "frame": int(r[4]), "line": int(r[5]), "first": bool(int(r[3]) & 1),
                "last": bool(int(r[3]) & 2), "length": length}
        if carried != length:
            item["bytes"] = carried
        if err == 1:
            item["crc_error"] = True
        elif err == 2:
            item["aborted"] = True
            item["bytes"] = max(0, 3 * ((9 + carried // 2) // 3) - 9)
        lines.append(item)
    for r in logs["cards"][card]:
        if r[0] == "cut":
            lines.append({"end_ns": ns_text(grid.model_ns(float(r[3]))), "slot": int(r[4]),
                          "frame": int(r[6]), "line": int(r[7]), "first": bool(int(r[5]) & 1),
                          "last": bool(int(r[5]) & 2), "length": int(r[8]), "aborted": True,
                          "bytes": max(0, int(r[9]) - 9)})
    lines.sort(key=lambda item: Fraction(item["end_ns"]))
    return lines


# SCHEDULING TIME
def time_of_slot(scenario, run, slot):
    """Scheduling time of a slot in 32.32 ns, from the run's load, increment and trim events.

    An increment received in slot k takes effect at the first multiple of 256 at or after
    k + 2, slot m, and its trim is added once to the advance into that slot, T(m) = T(m - 1) + I + trim.
    """
    info = scenario["runs"][run]
    value = (info["time"][0] << 32) + info["time"][1]
    increment = 128 << 32
    changes = []
    for order, e in enumerate(info["events"]):
        if e["kind"] == "time_load":
            changes.append((e["slot"], 0, order, e))
        elif e["kind"] == "increment":
            changes.append((((e["slot"] + 1) // 256 + 1) * 256 - 1, 1, order, e))
    # a later record replaces one that is still pending, as in the scheduler
    last = {}
    for c in changes:
        if c[1] == 1:
            last[c[0]] = c[2]
    changes = [c for c in changes if c[1] == 0 or last[c[0]] == c[2]]
    current = 0
    for at, kind, _, e in sorted(changes, key=lambda c: c[:3]):
        if at > slot or (kind == 1 and at == slot):
            break
        value += (at - current) * increment
        current = at
        if kind == 0:
            value = (e["ns"] << 32) + e["fraction"]
        else:
            increment = (e["ns"] << 32) + e["fraction"]
            value += increment + e.get("trim", 0)
            current = at + 1
    return value + (slot - current) * increment


# STEERING
SERVO_F_WINDOW_NS = 30               # f against the oscillator offset of the run
SERVO_E_WINDOW_NS = 30               # e against the last e plus f
SERVO_M_WINDOW_NS = 12               # batch offset against the records since the last batch
SERVO_UPDATE_WINDOW_NS = (0, 3000)   # 1PPS pin edge to the update record
SERVO_SWITCH_SLOTS = 258             # time base switch to the scheduler's, at most


def pps_edges(stimulus):
    """1PPS pin edges of the plan, testbench ns. Source 1 rows switch the 1PPS off and on,
    and source 2 rows move every later edge by their level in ns."""
    period = float(stimulus.get("pps_period_ns", 1e9))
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


def check_servo(logs, grid, errors, summary):
    """Replays the time base's events through the model's servo and compares every record."""
    stimulus = logs["stimulus"]
    rows = [r for r in logs["probe"] if r[0] in ("servo", "servo_event", "time_reset")]
    edges = pps_edges(stimulus)
    summary["servo_updates"] = sum(1 for r in rows if r[0] == "servo")
    if edges and not summary["servo_updates"]:
        errors.append(f"{len(edges)} 1PPS edges in the run but no servo record in the probe log")
        return []
    osc = Fraction(stimulus.get("osc_ppm", 0)).limit_denominator(10**6) / 10**6
    design_sent = []
    model_sent = 0
    last_error = last_batch = None
    since_batch = []
    try:
        steps = list(steering.follow(rows))
    except ValueError as error:
        errors.append(f"servo probe records: {error}")
        return []
    for row, kind, t, fields, record, before, after in steps:
        if kind == "time_reset" or (kind == "servo_event" and fields["event"] in ("hold", "set")):
            last_error = None
        if kind == "time_reset":
            last_batch, since_batch = None, []
        if kind == "servo":
            measured = fields["update"]
            period = fields["settings"].period
            if fields["state"] != before.state or fields["state_after"] != after.state:
                errors.append(f"servo update at {t:.0f}: design states {fields['state']} to "
                              f"{fields['state_after']}, model {before.state} to {after.state}")
            if not any(SERVO_UPDATE_WINDOW_NS[0] <= t - edge <= SERVO_UPDATE_WINDOW_NS[1] for edge in edges):
                errors.append(f"servo update at {t:.0f} ns follows no 1PPS edge of the plan")
            if measured.freq_valid:
                expect = period * ((1 + osc) * Fraction(before.increment, steering.NOMINAL) - 1)
                if abs(measured.freq_error - expect) > SERVO_F_WINDOW_NS:
                    errors.append(f"servo update at {t:.0f}: f {measured.freq_error} ns, the run gives "
                                  f"{float(expect):.1f}")
                if before.origin_valid and last_error is not None and \
                        abs(measured.pps_error - last_error - measured.freq_error) > SERVO_E_WINDOW_NS:
                    errors.append(f"servo update at {t:.0f}: e moved by {measured.pps_error - last_error} ns "
                                  f"against f {measured.freq_error} ns")
            if measured.phase_valid:
                if last_batch is not None:
                    low = high = last_batch
                    for change, trim in since_batch:
                        stretch = change * SERVO_SWITCH_SLOTS
                        low, high = low - trim + min(0, stretch), high - trim + max(0, stretch)
                    slack = SERVO_M_WINDOW_NS << 32
                    if not low - slack <= measured.phase <= high + slack:
                        errors.append(f"servo update at {t:.0f}: batch offset {measured.phase / 2**32:.2f} ns "
                                      f"outside {low / 2**32:.2f} to {high / 2**32:.2f} ns")
                last_batch, since_batch = measured.phase, []
            # An update that takes the origin moves E to its own capture less the mean delay,
            # so its edge reads the mean delay against the new E.
            if after.origin_valid:
                last_error = measured.pps_error if before.origin_valid else steering.PPS_DELAY_NS
            else:
                last_error = None
        if record is not None:
            since_batch.append((record.increment - before.increment, record.trim))
            model_sent += 1
        design = steering.logged_record(kind, fields)
        if design != record:
            errors.append(f"servo {' '.join(row[:3])}: design sent {design}, model {record}")
            if len(errors) > 40:
                break
        if design is not None:
            design_sent.append((t, (design.increment, design.trim)))
    summary["servo_records"] = model_sent
    if steps:
        summary["servo_final_state"] = steering.STATE_NAMES[steps[-1][6].state]
    return design_sent


def check_increments(logs, sent, errors, summary):
    """Every record that the scheduler took is the time base's last record, trim included, or
    the increment in use with no trim, which the time base sends again at a scheduler reset.

    Without servo probe records the records cannot be attributed, which the summary says.
    """
    probe = logs["probe"]
    if not any(r[0] in ("servo", "servo_event") for r in probe):
        summary["increments_attributed"] = False
        return
    summary["increments_attributed"] = True
    taken = [(float(r[1]), int(r[3], 16), steering.to_signed(int(r[4], 16), 40) if len(r) > 4 else None)
             for r in probe if r[0] == "increment"]
    if any(value[1] for _, value in sent) and any(trim is None for _, _, trim in taken):
        errors.append("the time base sent trims but the increment probe does not log them")
        return
    for t, increment, trim in taken:
        earlier = [value for when, value in sent if when <= t]
        last = earlier[-1] if earlier else (steering.NOMINAL, 0)
        if increment == last[0] and (trim is None or trim in (0, last[1])):
            continue
        errors.append(f"increment {increment:#x} trim {trim} taken at {t:.0f} ns was not the time base's "
                      "last record")


# COMPARISONS
def compare_decisions(probe, grid, expected, errors, summary):
    seen = defaultdict(list)
    for r in probe:
        if r[0] == "dec":
            t = float(r[1])
            seen[grid.run_of(t)].append((int(r[2]), int(r[3]), decode_decision(r[4])))
    model = defaultdict(list)
    for d in expected["decisions"]:
        model[d["run"]].append(d)
    offsets = defaultdict(Counter)
    for run in sorted(set(seen) | set(model)):
        ours, theirs = seen[run], model[run]
        if len(ours) != len(theirs):
            errors.append(f"run {run}: {len(ours)} decisions made, the model makes {len(theirs)}")
        for index, ((slot, phase, got), want) in enumerate(zip(ours, theirs)):
            fields = {"COMMIT": ("kind", "bank", "reason"), "RESTART": ("kind", "flow", "tag")}.get(
                want["kind"], ("kind", "flow", "bank", "seq", "tag", "start", "next_ns", "reason"))
            differ = [f for f in fields if got[f] != want[f]]
            if differ:
                errors.append(f"run {run} decision {index} (model slot {want['slot']}): " +
                              ", ".join(f"{f} {got[f]} not {want[f]}" for f in differ))
                if len(errors) > 40:
                    return
                continue
            if want["kind"] == "RESTART":
                # The scheduler writes its RESTART records once the time load after its reset
                # has arrived, slots after the model's, so they are held only to come before
                # the model's next decision of another kind.
                following = next((d for d in theirs[index + 1:] if d["kind"] != "RESTART"), None)
                if following is not None and slot > following["slot"] + 1:
                    errors.append(f"run {run} decision {index}: RESTART written at slot {slot}, after the "
                                  f"model's next {following['kind']} at slot {following['slot']}")
                continue
            offsets[want["kind"]][slot - want["slot"]] += 1
    for kind, counts in offsets.items():
        if len(counts) != 1:
            errors.append(f"{kind} decisions written at varying slots against the model: {dict(counts)}")
        elif next(iter(counts)) not in (0, 1):
            errors.append(f"{kind} decisions written {next(iter(counts))} slots after the model's slot")
    summary["decisions"] = sum(len(v) for v in model.values())
    summary["decision_slot_offset"] = {k: next(iter(v)) for k, v in offsets.items() if len(v) == 1}


def bridge_packets(bridge):
    packets = []
    for r in bridge:
        if r[0] == "pkt":
            packets.append({"column": int(r[1]), "time": float(r[2]), "length": int(r[3]),
                            "end_column": int(r[4]), "end_lane": int(r[5]),
                            "body": bytes.fromhex(r[6]) if r[6] != "-" else b""})
    return packets


def in_gap(gaps, run, column):
    return any(g["run"] == run and g["from"] <= column < g["to"] for g in gaps)


def compare_packets(logs, grid, expected, errors, summary):
    packets = bridge_packets(logs["bridge"])
    wanted = [p for p in expected["packets"] if not p["empty"]]
    gaps = expected["gaps"]
    by_run = defaultdict(list)
    for p in wanted:
        by_run[p["run"]].append(p)
    column_ns = grid.period * 25 / 192
    syncs = [(float(r[1]), int(r[3])) for r in logs["probe"] if r[0] == "sync"]
    matched = set()
    offsets = []
    epoch_offset = {}
    epochs = [float(r[1]) for r in logs["bridge"] if r[0] == "col0"]
    # every link sync may move the egress's column numbers against rawcol by up to two
    epochs += [t for t, _ in syncs]
    for packet in packets:
        run = grid.run_of(packet["time"])
        estimate = (packet["time"] - grid.starts[run]) / column_ns
        candidates = [p for p in by_run[run] if -0.5 <= estimate - p["start"] <= LINK_SYNC_MAX_COLUMNS + 3]
        if not candidates:
            errors.append(f"packet at {packet['time']:.0f} ns (raw column {estimate:.1f} of run {run}) not in the model")
            continue
        want = min(candidates, key=lambda p: abs(estimate - p["start"] - 2))
        key = (want["run"], want["start"])
        if key in matched:
            errors.append(f"packet at column {want['start']} of run {run} seen twice")
            continue
        matched.add(key)
        if want.get("lost") or in_gap(gaps, run, want["start"]):
            continue
        body = bytes.fromhex(want["body"])
        if packet["body"] != body:
            first = next((i for i in range(min(len(body), len(packet["body"])))
                          if body[i] != packet["body"][i]), min(len(body), len(packet["body"])))
            errors.append(f"packet of flow {want['flow']} seq {want['seq']} at column {want['start']}: "
                          f"{len(packet['body'])} bytes, model {len(body)}, first difference at byte {first}")
        epoch = sum(1 for t in epochs if t <= packet["time"])
        offset = packet["column"] - want["start"]
        if epoch_offset.setdefault((epoch, run), offset) != offset:
            errors.append(f"packet at column {want['start']}: bridge column offset {offset}, "
                          f"earlier {epoch_offset[(epoch, run)]} on the same link")
        # the egress's lag behind the sync record, which the specification bounds
        sent = [(t, column) for t, column in syncs if grid.run_of(t) == run and t < packet["time"]]
        if sent:
            t_sync, column = sent[-1]
            lag = (packet["time"] - t_sync) / column_ns - (want["start"] - column + 32) - float(PIN_COLUMNS)
            offsets.append(lag)
    for p in wanted:
        if (p["run"], p["start"]) not in matched and not p.get("lost") and not in_gap(gaps, p["run"], p["start"]):
            if grid.column_time(p["run"], p["start"]) < grid.end - 2000:
                errors.append(f"packet of flow {p['flow']} seq {p['seq']} at column {p['start']} of run "
                              f"{p['run']} never reached the bridge")
    if offsets:
        spread = max(offsets) - min(offsets)
        summary["link_sync_lag_columns"] = (round(min(offsets), 3), round(max(offsets), 3))
        if spread > 0.1 and len(set(t for t, _ in syncs)) == 1:
            errors.append(f"link sync lag varies by {spread:.2f} columns on one link sync")
        if min(offsets) < -0.1 or max(offsets) > LINK_SYNC_MAX_COLUMNS + 0.1:
            errors.append(f"egress lags the link sync record by {min(offsets):.2f} to {max(offsets):.2f} "
                          f"columns, more than {LINK_SYNC_MAX_COLUMNS}")
    summary["packets"] = len(packets)
    return packets


def compare_counters(logs, expected, errors, summary):
    stimulus = logs["stimulus"]
    transfers = spi_transfers(logs)
    if len(transfers) != len(stimulus["spi"]):
        errors.append(f"{len(transfers)} SPI transfers logged, {len(stimulus['spi'])} planned")
        return
    flows = {c["flow"]: c for c in expected["flow_counters"]}
    cards = {c["card"]: c for c in expected["card_counters"]}
    unsure = {h.get("flow") for h in expected["hazards"] if h["scope"] == "counters"}
    fields = {"PACKETS": "packets", "LATE_SKIPS": "late_skips", "MUTE_SKIPS": "mute_skips",
              "MISSING": "missing", "STALE": "stale", "LINES": "lines", "LINES_DROPPED": "lines_dropped",
              "CRC_ERRORS": "crc_errors", "LENGTH_ERRORS": "length_errors", "WAIT_DROPS": "wait_drops"}
    checked = 0
    for row, transfer in zip(stimulus["spi"], transfers):
        note = row[6]
        if transfer["command"] != 0x03:
            continue
        if note == "ID":
            if transfer["rdata"] != 0x56504B54:
                errors.append(f"ID read {transfer['rdata']:08x}")
            continue
        parts = note.split(".")
        if len(parts) != 3 or parts[0] not in ("FLOW", "FLOW_ERR", "CARD"):
            continue
        block, name, index = parts[0], parts[1], int(parts[2])
        if block == "CARD":
            if name not in ("CRC_ERRORS", "LENGTH_ERRORS"):
                continue
            want = cards[index][fields[name]]
        else:
            if index in unsure:
                continue
            counters = flows[index]
            if name == "BYTES_LO":
                want = counters["bytes"] & 0xFFFFFFFF
            elif name == "BYTES_HI":
                want = counters["bytes"] >> 32
            else:
                want = counters[fields[name]]
        checked += 1
        if transfer["rdata"] != want & 0xFFFFFFFF:
            errors.append(f"{note} read {transfer['rdata']}, model {want}")
    summary["counters"] = checked


# SPECIFICATION CHECKS
def header_checksum(header):
    total = sum((header[i] << 8) | header[i + 1] for i in range(0, 30, 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def card_pattern(card, slot, frame, line, offset, length):
    return bytes((i + 3 * line + 5 * frame + 17 * slot + 41 * card + (i >> 8)) & 0xFF
                 for i in range(offset, offset + length))


def check_packet_format(packets, stimulus, errors):
    """Header fields, checksum, CRC and the card pattern, from the specification alone."""
    entries = defaultdict(list)
    for commit in stimulus["commits"]:
        for index, flow in commit["flows"].items():
            entries[int(index)].append(flow)
    for packet in packets:
        # A packet cut by a reset has no /T/. The bridge logs its bytes with an oddity, which
        # fails the run unless the cut falls in one of the model's gaps.
        if packet["end_lane"] < 0:
            continue
        body = packet["body"]
        where = f"packet at bridge column {packet['column']}"
        if len(body) < 36:
            errors.append(f"{where}: {len(body)} bytes")
            continue
        header, payload, crc = body[:32], body[32:-4], body[-4:]
        if header[0] != 0x10:
            errors.append(f"{where}: version byte {header[0]:#x}")
        if (header[30] << 8 | header[31]) != header_checksum(header):
            errors.append(f"{where}: header checksum")
        if zlib.crc32(body[:-4]).to_bytes(4, "little") != crc:
            errors.append(f"{where}: CRC")
        if int.from_bytes(header[22:24], "big") != len(payload):
            errors.append(f"{where}: length field {int.from_bytes(header[22:24], 'big')} for {len(payload)} bytes")
        flow = header[1] & 0x1F
        frame = int.from_bytes(header[16:18], "big")
        line = int.from_bytes(header[18:20], "big")
        offset = int.from_bytes(header[20:22], "big")
        options = [e for e in entries[flow] if e["enable"] and e["group"] == header[24]
                   and e["lines"] == int.from_bytes(header[26:28], "big")
                   and e["dest"] == int.from_bytes(header[4:8], "big")]
        if not options:
            errors.append(f"{where}: flow {flow} header matches no table entry")
            continue
        if not any(payload == card_pattern(e["card"], e["slot"], frame, line, offset, len(payload))
                   for e in options):
            errors.append(f"{where}: payload of flow {flow} frame {frame} line {line} offset {offset} "
                          "is not the card's test pattern")


def check_bounds(probe, grid, scenario, expected, errors, summary):
    """No packet before its next-send time and none later than 32 packet times."""
    worst = 0
    offset = summary.get("decision_slot_offset", {}).get("SEND", 0)
    for r in probe:
        if r[0] != "dec":
            continue
        d = decode_decision(r[4])
        if d["kind"] != "SEND":
            continue
        run = grid.run_of(float(r[1]))
        slot = int(r[2]) - offset
        due = d["next_ns"]
        now = time_of_slot(scenario, run, slot) >> 32
        if (now - due) & (1 << 63):
            errors.append(f"flow {d['flow']} seq {d['seq']} decided at slot {slot} before it is due")
        if d["start"] < rawcol(slot) + 64:
            errors.append(f"flow {d['flow']} seq {d['seq']} starts at column {d['start']}, "
                          f"less than 64 after slot {slot}")
        leave = Fraction(d["start"] + LINK_SYNC_MAX_COLUMNS) / COLUMNS_PER_SLOT
        whole = int(leave)
        t_leave = time_of_slot(scenario, run, whole) + int((leave - whole) * (128 << 32))
        late = (t_leave >> 32) - due
        worst = max(worst, late)
        if late > LATE_LIMIT_NS:
            errors.append(f"flow {d['flow']} seq {d['seq']} leaves {late} ns after its next-send time")
    summary["worst_lateness_ns"] = worst


def pause_totals(scenario, run):
    """Pause total in columns from each slot on, as the slot rule keeps it."""
    info = scenario["runs"][run]
    changes = []
    paused_since = 0
    total = 0
    up_slot = info.get("egress_up_slot", info.get("sync_slot", 0))
    pause_on = False
    egress_down = True
    marks = [(e["slot"], e) for e in info["events"] if e["kind"] in ("pause", "egress_reset", "link_test")]
    marks.append((up_slot, {"kind": "up"}))
    # each return to step is a mark of its own, taken in slot order with the others
    marks += [(e["up_slot"], {"kind": "up"}) for e in info["events"] if e["kind"] in ("egress_reset", "link_test")]
    for slot, e in sorted(marks, key=lambda m: m[0]):
        was = pause_on or egress_down
        if e["kind"] == "pause":
            pause_on = e["on"]
        elif e["kind"] == "up":
            egress_down = False
        elif e["kind"] in ("egress_reset", "link_test"):
            egress_down = True
        now = pause_on or egress_down
        if now and not was:
            paused_since = slot
        elif was and not now:
            total += rawcol(slot) - rawcol(paused_since)
            changes.append((slot, total))
    return changes


def check_bursts(probe, grid, scenario, stimulus, expected, errors, summary):
    """Every receiver sees its flows' packets within its increment and tolerance."""
    offset = summary.get("decision_slot_offset", {}).get("SEND", 0)
    commits = [c for c in expected["commits"] if c.get("taken")]
    tables = stimulus["commits"]
    if len(commits) > len(tables):
        errors.append("more commits taken than written")
        return
    tat = {}
    checked = 0
    for r in probe:
        if r[0] != "dec":
            continue
        d = decode_decision(r[4])
        if d["kind"] != "SEND":
            continue
        run = grid.run_of(float(r[1]))
        slot = int(r[2]) - offset
        taken = [i for i, c in enumerate(commits) if (c["run"], c["slot"]) <= (run, slot)]
        if not taken:
            continue
        table = tables[taken[-1]]
        flow = table["flows"].get(str(d["flow"])) or table["flows"].get(d["flow"])
        if flow is None:
            continue
        total = 0
        for change_slot, value in pause_totals(scenario, run):
            if change_slot <= slot:
                total = value
        link_time = d["start"] - total
        for receiver in range(flow["mask"].bit_length()):
            if not (flow["mask"] >> receiver) & 1:
                continue
            increment, tolerance = table["receivers"][str(receiver)] if str(receiver) in table["receivers"] \
                else table["receivers"][receiver]
            key = (run, receiver)
            previous = tat.get(key, link_time)
            if link_time < previous - tolerance:
                errors.append(f"receiver {receiver}: flow {d['flow']} seq {d['seq']} at link time "
                              f"{link_time}, TAT {previous} with tolerance {tolerance}")
            tat[key] = max(previous, link_time) + increment
            checked += 1
    summary["burst_checks"] = checked


def check_pause_absorption(logs, grid, errors, summary):
    """After bridge_pause rises, at most four maximum packets (6,016 link bytes) start."""
    packets = bridge_packets(logs["bridge"])
    pauses = [(float(r[1]), int(r[2])) for r in logs["bridge"] if r[0] == "pause"]
    worst = 0
    for index, (t, level) in enumerate(pauses):
        if level != 1:
            continue
        end = next((u for u, v in pauses[index + 1:] if v == 0), grid.end)
        started = sum(16 * (-(-(len(p["body"]) + 2) // 16) + 1) for p in packets if t < p["time"] < end)
        worst = max(worst, started)
        if started > 6016:
            errors.append(f"{started} link bytes started during the pause from {t:.0f} ns")
    summary["bytes_after_pause"] = worst


def check_oddities(logs, grid, expected, errors):
    gaps = expected["gaps"]
    column_ns = grid.period * 25 / 192
    # the idle /A/ columns move to the new column count when the egress takes a link sync
    syncs = [float(r[1]) for r in logs["probe"] if r[0] == "sync"]
    for r in logs["bridge"]:
        if r[0] != "odd":
            continue
        t = float(r[1])
        if r[3] == "a_phase" and any(s <= t <= s + 3000 for s in syncs):
            continue
        run = grid.run_of(t)
        column = int((t - grid.starts[run]) / column_ns)
        if not any(g["run"] == run and g["from"] - 4 <= column < g["to"] + 4 for g in gaps):
            errors.append("bridge: " + " ".join(r))
            if len(errors) > 60:
                return


def check_invariants(probe, errors):
    breaches = {}
    for r in probe:
        if r[0] == "invariant":
            breaches.setdefault(" ".join(r[2:]), []).append(r[1])
    for name, times in breaches.items():
        errors.append(f"invariant breached: {name}, {len(times)} times from {times[0]} ns")


def check_register_port(logs, errors, summary):
    """Status bytes stay clean and plain registers read back what was written."""
    stimulus = logs["stimulus"]
    transfers = spi_transfers(logs)
    scratch = 0
    refused = 0
    reset_pending = False
    flags = {0: "busy", 2: "bad address", 3: "read timeout"}
    planned = {}
    for item in stimulus.get("checks", {}).get("spi_expect", []):
        if item["field"] == "status":
            planned[item["index"]] = planned.get(item["index"], 0) | item["mask"]
    for index, (row, transfer) in enumerate(zip(stimulus["spi"], transfers)):
        status = transfer["status"]
        for bit, name in flags.items():
            if status >> bit & 1 and not planned.get(index, 0) >> bit & 1:
                errors.append(f"SPI transfer {index} ({row[6]}) sees the {name} flag set")
        if status >> 1 & 1 and not reset_pending:
            errors.append(f"SPI transfer {index} ({row[6]}) sees the in-reset flag with no reset written")
        if row[6] == "ACCESS_STATUS" and transfer["command"] == 0x02:
            reset_pending = False
        if row[6] == "RESET_CTRL":
            reset_pending = True
        if row[6] == "SCRATCH":
            if transfer["command"] == 0x02:
                scratch = transfer["wdata"]
            elif transfer["rdata"] == 0xFFFFFFFF and reset_pending:
                refused += 1
            elif transfer["rdata"] != scratch:
                errors.append(f"SCRATCH read {transfer['rdata']:08x}, written {scratch:08x}")
        if transfer["command"] == 0x03 and transfer["rdata"] == 0xFFFFFFFF and row[6] != "SCRATCH":
            following = transfers[index + 1]["status"] if index + 1 < len(transfers) else 0
            if reset_pending and following & 0x02:
                refused += 1
            elif row[6].startswith(("FLOW", "CARD", "EGRESS", "ID")):
                errors.append(f"{row[6]} read refused")
    summary["refused_reads"] = refused


def check_spi_expectations(logs, errors, summary):
    """Register reads and status bytes that the scenario states from the specification."""
    transfers = spi_transfers(logs)
    stimulus = logs["stimulus"]
    checked = 0
    for item in stimulus.get("checks", {}).get("spi_expect", []):
        index = item["index"]
        if index >= len(transfers):
            errors.append(f"SPI transfer {index} ({item['what']}) was not made")
            continue
        got = transfers[index][item["field"]] & item["mask"]
        checked += 1
        if got != item["value"]:
            errors.append(f"SPI transfer {index} ({stimulus['spi'][index][6]}): {item['what']} reads "
                          f"{got:#x} under mask {item['mask']:#x}, expected {item['value']:#x}")
    summary["spi_expectations"] = checked


def check_design_records(probe, grid, checks, expected, errors):
    """What the design wrote into its decision stream, counted against the scenario's purpose."""
    made = [(grid.run_of(float(r[1])), decode_decision(r[4])) for r in probe if r[0] == "dec"]
    if checks.get("refused"):
        want = sum(1 for d in expected["decisions"] if d["kind"] == "COMMIT" and d["reason"] == 1)
        bank = {}
        refused = 0
        for run, d in made:
            if d["kind"] != "COMMIT":
                continue
            if d["reason"] == 1:
                refused += 1
                if run in bank and d["bank"] != bank[run]:
                    errors.append(f"run {run}: refused COMMIT record carries bank {d['bank']}, "
                                  f"the active bank is {bank[run]}")
            bank[run] = d["bank"]
        if refused != want:
            errors.append(f"{refused} refused COMMIT records in the decision stream, the model has {want}")
    if checks.get("design_no_late"):
        late = [d for _, d in made if d["kind"] == "SKIP" and d["reason"] == 0]
        if late:
            errors.append(f"the design skipped {len(late)} turns as late, first flow {late[0]['flow']} "
                          f"due at {late[0]['next_ns']} ns")


def check_intent(checks, expected, errors):
    """The run does what the scenario is for."""
    decisions = expected["decisions"]
    sends = [d for d in decisions if d["kind"] == "SEND"]
    skips = [d for d in decisions if d["kind"] == "SKIP"]
    empties = [p for p in expected["packets"] if p["empty"]]
    if not sends:
        errors.append("the scenario sends nothing")
    if checks.get("no_skips") and skips:
        errors.append(f"{len(skips)} turns skipped where none should be")
    if checks.get("no_missing") and empties:
        errors.append(f"{len(empties)} empty slots where every fragment should be there")
    for name, kind, reason in (("late_skips", "SKIP", 0), ("mute_skips", "SKIP", 1)):
        if checks.get(name) and not any(d["kind"] == kind and d["reason"] == reason for d in decisions):
            errors.append(f"no {name.replace('_', ' ')} although the scenario makes them")
    if checks.get("missing") and not empties:
        errors.append("no empty slot although the scenario makes one")
    counters = expected["flow_counters"]
    for name in ("stale", "lines_dropped", "crc_errors", "length_errors", "wait_drops"):
        if checks.get(name) and not any(c[name] for c in counters):
            errors.append(f"no {name.replace('_', ' ')} counted although the scenario makes them")
    if checks.get("commits") and sum(1 for c in expected["commits"] if c.get("taken")) < checks["commits"]:
        errors.append("fewer commits taken than the scenario makes")
    if checks.get("refused") and sum(1 for c in expected["commits"] if not c["taken"]) < checks["refused"]:
        errors.append("fewer commits refused than the scenario makes")
    if checks.get("runs") and len({d["run"] for d in decisions}) < checks["runs"]:
        errors.append("fewer scheduler runs than the scenario makes")


# ENTRY
def check_run(run_dir, keep_scenario=True):
    """Returns (errors, summary) for one finished run folder."""
    errors, notes, summary = [], [], {}
    try:
        logs = load_run(run_dir)
        grid = Grid(logs["probe"])
        scenario = build_scenario(logs, grid, notes)
    except CheckError as error:
        return [str(error)], {"notes": notes}
    if keep_scenario:
        (Path(run_dir) / "model_scenario.json").write_text(json.dumps(scenario, indent=1))
    result = vpkt_model.run_scenario(scenario)
    expected = defaultdict(list)
    for record in vpkt_model.records(result):
        expected[record["type"] + "s"].append(record)
    expected["flow_counters"] = expected.pop("flow_counterss", [])
    expected["card_counters"] = expected.pop("card_counterss", [])
    expected["egress_counters"] = expected.pop("egress_counterss", [])
    expected["hazards"] = expected.pop("hazards", [])
    expected["gaps"] = expected.pop("gaps", [])
    if keep_scenario:
        with open(Path(run_dir) / "expected.jsonl", "w") as stream:
            for record in vpkt_model.records(result):
                stream.write(json.dumps(record, separators=(",", ":")) + "\n")

    for hazard in expected["hazards"]:
        if hazard["scope"] == "bytes":
            errors.append(f"ambiguous stimulus: {hazard['kind']} in run {hazard['run']} slot "
                          f"{hazard['slot']} flow {hazard.get('flow')}: {hazard.get('detail')}")
    compare_decisions(logs["probe"], grid, expected, errors, summary)
    packets = compare_packets(logs, grid, expected, errors, summary)
    compare_counters(logs, expected, errors, summary)
    check_register_port(logs, errors, summary)
    check_packet_format(packets, logs["stimulus"], errors)
    check_bounds(logs["probe"], grid, scenario, expected, errors, summary)
    check_oddities(logs, grid, expected, errors)
    check_invariants(logs["probe"], errors)
    check_windows(logs, grid, errors)
    sent = check_servo(logs, grid, errors, summary)
    check_increments(logs, sent, errors, summary)
    check_pause_absorption(logs, grid, errors, summary)
    checks = logs["stimulus"].get("checks", {})
    if checks.get("burst"):
        check_bursts(logs["probe"], grid, scenario, logs["stimulus"], expected, errors, summary)
    check_spi_expectations(logs, errors, summary)
    egress_check.check(logs, spi_transfers(logs), errors, summary, expected)
    link_check.check(logs, spi_transfers(logs), errors, summary, expected)
    hist_check.check(logs, spi_transfers(logs), result.binned, expected, errors, summary)
    check_design_records(logs["probe"], grid, checks, expected, errors)
    check_intent(checks, expected, errors)
    if checks.get("servo"):
        servo_check.check(logs, errors, summary)
    phase_check.check(logs, spi_transfers(logs), checks, errors, summary)
    lane_check.check(logs, spi_transfers(logs), checks, errors, summary)
    if checks.get("first_access"):
        first_check.check(logs, spi_transfers(logs), errors, summary)
    summary["notes"] = notes
    return errors, summary

import bisect
import heapq
from collections import defaultdict, deque
from dataclasses import dataclass, field
from fractions import Fraction

from .arith import fixed, make_tag, ns_of, rawcol, serial_ge, tag_at_or_after
from .cards import byte_done_ns, data_columns, exact_ns, line_payload
from .constants import (ALIGN_GUARD, ALIGN_PERIOD, BUILDER_WINDOW_SLOTS, CARD_LANES, CARDS, COMMIT,
                        KIND_NAMES, LINE_HEADER_BYTES, MON_CRC_ERROR, MON_FRAME_WAIT, MON_LATE_SKIP,
                        MON_LENGTH_ERROR, MON_LINE, MON_MUTE_SKIP, MON_RING_FULL, READY_LATENCY_NS,
                        READY_UNCERTAINTY_NS, REASON_MUTED, RESET_GUARD_COLUMNS, RESTART,
                        RESTART_WINDOW_NS, SEND, SKIP, SLOT_INCREMENT, SLOT_NS, SYNC_AHEAD_COLUMNS)
from .core import Core, Fragment
from .scheduler import Scheduler
from .table import Tables

# ORDER OF EVENTS IN STEP 1
EVENT_PHASE = {
    "time_load": 0, "trim": 1, "write": 2, "writes": 2, "tau_min": 2, "commit": 3,
    "card": 4, "core_reset": 4, "pause": 5, "egress_reset": 5, "link_test": 5,
    "increment": 6, "time_reset": 7, "spi_reset": 7,
}
HOST_ACCESSES = ("write", "writes", "tau_min", "commit")


@dataclass
class Line:
    card: int
    index: int
    slot: int
    frame: int
    number: int
    first: bool
    last: bool
    length: int
    payload: bytes
    crc_error: bool
    aborted: bool
    end_ns: Fraction
    header_tick: int = None
    end_tick: int = None
    flow: int = None
    entry: object = None
    generation: int = 0
    status: str = "lost"
    dropped: bool = False
    ring_full: bool = False
    short: bool = False

    def byte_time(self, index):
        return byte_done_ns(self.end_ns, len(self.payload), index)

    def delivered(self):
        """Payload bytes that reach DATA words.

        The receiver holds back the last two data columns until the frame ends, and a
        frame with a length error or an aborted one loses the payload bytes in them.
        """
        sent = len(self.payload)
        if not self.aborted and sent == self.length:
            return sent
        if self.aborted:
            columns = -(-(LINE_HEADER_BYTES + sent) // CARD_LANES)
        else:
            columns = data_columns(sent)
        return max(0, min(sent, CARD_LANES * (columns - 2) - LINE_HEADER_BYTES))


@dataclass
class Packet:
    run: int
    slot: int
    flow: int
    sequence: int
    tag: int
    start: int
    columns: int
    body: bytes = None
    lost: bool = False

    @property
    def end(self):
        return self.start + self.columns


@dataclass
class RunRecord:
    start_ns: Fraction
    slots: int
    base: int
    packets: list = field(default_factory=list)
    syncs: list = field(default_factory=list)
    gaps: list = field(default_factory=list)
    cuts: list = field(default_factory=list)
    end_column: int = 0
    trace: list = None


@dataclass
class Result:
    decisions: list
    packets: list
    commits: list
    refused_writes: list
    commit_losses: list
    hazards: list
    runs: list
    flow_counts: list
    card_counts: list
    egress_counts: dict
    binned: list = field(default_factory=list)
    flow_bins: list = field(default_factory=list)

    def byte_hazards(self):
        return [h for h in self.hazards if h["scope"] == "bytes"]


def _pair(value, default):
    if value is None:
        return default
    if isinstance(value, (list, tuple)):
        return int(value[0]), int(value[1])
    return int(value), 0


class Model:
    """Runs a scenario through the scheduler and the core, slot by slot."""

    def __init__(self, scenario, trace=False):
        self.scenario = scenario
        self.trace = trace
        self.tables = Tables()
        self.core = Core(self.tables)
        self.card_down = [not card_up for card_up in self._initial_cards()]
        self.core_down = False
        self.runs = []
        base = 0
        for run in scenario["runs"]:
            record = RunRecord(exact_ns(run.get("start_ns", 0)), int(run["slots"]), base)
            base += record.slots
            self.runs.append(record)
        for earlier, later in zip(self.runs, self.runs[1:]):
            if later.start_ns < earlier.start_ns + SLOT_NS * earlier.slots:
                raise ValueError("a run starts before the previous one has ended")
        self.lines = self._load_lines()
        self.heap = []
        self.sequence = 0
        self.decisions = []
        self.commits = []
        self.refused_writes = []
        self.commit_losses = []
        self.commit_wait = False
        self.bank_before_commit = None
        self.hazards = []
        self.ready_log = []
        self.candidate_log = defaultdict(list)
        self.free_log = defaultdict(deque)
        self.skip_log = defaultdict(deque)
        self.recent_sends = deque()
        self.recent_commits = deque()
        self.pauses = []
        self.sync_ticks = []
        self.counted_from = 0

    # SCENARIO
    def _initial_cards(self):
        states = [True] * CARDS
        for card in self.scenario.get("cards", []):
            states[int(card["card"])] = bool(card.get("up", True))
        return states

    def _load_lines(self):
        lines = []
        for card_entry in self.scenario.get("cards", []):
            card = int(card_entry["card"])
            for index, item in enumerate(card_entry.get("lines", [])):
                length = int(item["length"])
                frame = int(item["frame"]) & 0xFFFF
                number = int(item["line"])
                slot = int(item["slot"]) & 7
                if item.get("payload") is not None:
                    payload = bytes.fromhex(item["payload"])
                else:
                    payload = line_payload(card, slot, frame, number, int(item.get("bytes", length)))
                line = Line(card, index, slot, frame, number, bool(item.get("first", number == 0)),
                            bool(item.get("last", False)), length, payload,
                            bool(item.get("crc_error", False)), bool(item.get("aborted", False)),
                            exact_ns(item["end_ns"]))
                line.header_tick = self.tick_at(line.byte_time(LINE_HEADER_BYTES - 1) + READY_LATENCY_NS)
                line.end_tick = self.tick_at(line.end_ns + READY_LATENCY_NS)
                lines.append(line)
        return lines

    # SLOT GRID
    def tick_at(self, time):
        """First tick whose slot starts at or after time, or None inside a scheduler reset."""
        for number, run in enumerate(self.runs):
            last_start = run.start_ns + SLOT_NS * (run.slots - 1)
            if time <= run.start_ns:
                if number == 0:
                    return run.base
                return None
            if time <= last_start:
                return run.base - (-(time - run.start_ns) // SLOT_NS)
            if number + 1 < len(self.runs) and time <= self.runs[number + 1].start_ns:
                return None
        return None

    def locate(self, tick):
        for number, run in enumerate(self.runs):
            if run.base <= tick < run.base + run.slots:
                return number, tick - run.base
        return len(self.runs) - 1, tick - self.runs[-1].base

    def hazard(self, kind, scope, tick, detail, flow=None):
        run, slot = self.locate(tick)
        self.hazards.append({"kind": kind, "scope": scope, "run": run, "slot": slot,
                             "flow": flow, "detail": detail})

    def push(self, tick, time, phase, action, *arguments):
        if tick is None:
            return
        self.sequence += 1
        heapq.heappush(self.heap, (tick, time, phase, self.sequence, action, arguments))

    # UNPACKER
    def _line_header(self, tick, line):
        if self.card_down[line.card] or self.core_down:
            return
        flows = self.core.lookup(line.card, line.slot)
        if len(flows) > 1:
            self.hazard("table", "bytes", tick, f"card {line.card} slot {line.slot} has flows {flows}")
        if not flows:
            line.status = "no_flow"
            return
        flow = flows[0]
        entry = self.tables.flow(self.core.bank, flow)
        line.flow, line.entry = flow, entry
        line.generation = self.core.generation[flow]
        if line.length != entry.line_bytes:
            line.status = "length"
            return
        if not self.core.take_line(flow, line.first, line.frame):
            line.status = "wait"
            return
        line.status = "cut"
        offset = 0
        delivered = line.delivered()
        for fragment in range(max(entry.fragments, 1)):
            size = entry.payload_bytes(fragment)
            first = LINE_HEADER_BYTES + offset
            last = first + size - 1
            if offset + size > delivered:
                self.push(self.tick_at(line.byte_time(min(first, delivered + LINE_HEADER_BYTES))
                                       + READY_LATENCY_NS),
                          line.end_ns, 1, self._short, line)
                break
            claim_time = line.byte_time(first) + READY_LATENCY_NS
            ready_time = line.byte_time(last) + READY_LATENCY_NS
            tag = make_tag(line.frame, line.number, fragment)
            data = line.payload[offset:offset + size]
            self.push(self.tick_at(claim_time), claim_time, 1, self._claim, line, tag, data, ready_time)
            offset += size

    def _short(self, tick, line):
        line.short = True
        line.dropped = True

    def _claim(self, tick, line, tag, data, ready_time):
        flow = line.flow
        if line.dropped or self.core.generation[flow] != line.generation or self.card_down[line.card]:
            line.dropped = True
            return
        ring = self.core.rings[flow]
        recent = sum(count for when, count in self.free_log[flow] if when >= tick - BUILDER_WINDOW_SLOTS)
        full = len(ring) >= line.entry.ring_slots
        if full != (len(ring) + recent >= line.entry.ring_slots):
            self.hazard("ring", "bytes", tick, f"ring occupancy {len(ring)} of {line.entry.ring_slots} "
                        f"depends on {recent} recent frees", flow)
        if full:
            line.dropped = True
            line.ring_full = True
            return
        fragment = Fragment(tag, data)
        ring.append(fragment)
        self.push(self.tick_at(ready_time), ready_time, 2, self._ready, line, fragment, ready_time)

    def _ready(self, tick, line, fragment, ready_time):
        flow = line.flow
        if fragment not in self.core.rings[flow]:
            return
        fragment.ready = True
        early = self.tick_at(ready_time - READY_UNCERTAINTY_NS)
        late = self.tick_at(ready_time + READY_UNCERTAINTY_NS)
        event = {"flow": flow, "tag": fragment.tag, "tick": tick,
                 "early": tick if early is None else early,
                 "late": tick if late is None else late, "previous": None}
        self.pending_ready.append(event)
        for when, tag in self.skip_log[flow]:
            if when >= tick - BUILDER_WINDOW_SLOTS and tag_at_or_after(tag, fragment.tag):
                self.hazard("skip_drop", "counters", tick,
                            f"fragment {fragment.tag:#x} completes just after a SKIP of {tag:#x}", flow)

    def _line_end(self, tick, line):
        if line.status == "lost":
            return
        counts = self.core.card_counts[line.card]
        counts["frames"] += 1
        length_error = line.aborted or line.short or len(line.payload) != line.length
        counts["crc_errors"] += line.crc_error
        counts["length_errors"] += length_error
        if line.status == "no_flow":
            counts["no_flow"] += 1
            return
        flow = line.flow
        self.core.count(flow, MON_LINE)
        if line.crc_error:
            self.core.count(flow, MON_CRC_ERROR)
        if length_error or line.status == "length":
            self.core.count(flow, MON_LENGTH_ERROR)
        if line.status == "wait":
            self.core.count(flow, MON_FRAME_WAIT)
        if line.ring_full:
            self.core.count(flow, MON_RING_FULL)

    def _drain(self, tick):
        while self.heap and self.heap[0][0] <= tick:
            event_tick, _, _, _, action, arguments = heapq.heappop(self.heap)
            action(tick, *arguments)

    # SCHEDULER EVENTS
    def _slot_events(self, run):
        table = defaultdict(list)
        table[int(run.get("sync_slot", 0))].append({"kind": "sync"})
        table[int(run.get("egress_up_slot", run.get("sync_slot", 0)))].append({"kind": "egress_up"})
        for event in run.get("events", []):
            slot = int(event["slot"])
            kind = event["kind"]
            if kind not in EVENT_PHASE:
                raise ValueError(f"unknown event kind {kind}")
            table[slot].append(event)
            if kind == "core_reset":
                table[int(event["release_slot"])].append({"kind": "core_release"})
            elif kind in ("egress_reset", "link_test"):
                table[int(event["sync_slot"])].append({"kind": "sync"})
                table[int(event["up_slot"])].append({"kind": "egress_up"})
        phase = dict(EVENT_PHASE, sync=5, egress_up=5, core_release=4)
        return {slot: sorted(events, key=lambda e: phase[e["kind"]]) for slot, events in table.items()}

    def _core_side(self, tick, record, scheduler, events):
        """Effects that reach the core before the scheduler sees them."""
        for event in events:
            kind = event["kind"]
            if kind == "card":
                card = int(event["card"])
                if not event["up"] and not self.card_down[card]:
                    self._card_lost(tick, card)
                elif event["up"] and self.card_down[card]:
                    self._near_first_lines(tick, lambda line: line.card == card, "card_return")
                self.card_down[card] = not event["up"]
            elif kind == "core_reset":
                record.cuts.append(("core", tick, rawcol(scheduler.slot) - RESET_GUARD_COLUMNS, None))
                self._core_reset(tick, scheduler)
            elif kind == "core_release":
                if self._commit_near(tick, scheduler):
                    self.hazard("commit", "bytes", tick, "a commit is taken close to a core release")
                self.core_down = False
                self.core.bank = scheduler.bank
                # the record of a commit decided in the reset was flushed with it
                if self.commit_wait and scheduler.pending_commit is None:
                    self.commit_wait = False
                self._near_first_lines(tick, lambda line: True, "core_release")

    def _card_lost(self, tick, card):
        self.core.card_counts[card]["losses"] += 1
        for when, send_card, flow in self.recent_sends:
            if send_card == card and when >= tick - BUILDER_WINDOW_SLOTS:
                self.hazard("card_loss", "bytes", tick,
                            f"SEND at tick {when} may be built before or after card {card} is flushed", flow)
        self._lines_across(tick, lambda line: line.card == card, "card_loss")
        self.core.flush_card(card)

    def _core_reset(self, tick, scheduler):
        for when, _, flow in self.recent_sends:
            if when >= tick - BUILDER_WINDOW_SLOTS:
                self.hazard("core_reset", "counters", tick, f"SEND at tick {when} may not be counted", flow)
        if self._commit_near(tick, scheduler):
            self.hazard("commit", "bytes", tick, "a commit is taken close to a core reset")
        self._lines_across(tick, lambda line: True, "core_reset")
        self.core.reset()
        self.core.clear_counts()
        self.counted_from = tick
        self.core_down = True

    def _commit_near(self, tick, scheduler):
        """A commit taken in the builder window before this slot, or due within it after."""
        if any(when >= tick - BUILDER_WINDOW_SLOTS for when in self.recent_commits):
            return True
        due = scheduler.pending_commit
        return due is not None and serial_ge(ns_of(scheduler.time) + BUILDER_WINDOW_SLOTS * SLOT_NS, due, 64)

    def _lines_across(self, tick, selected, kind):
        for line in self.lines:
            if selected(line) and line.header_tick is not None and line.end_tick is not None \
                    and line.header_tick - BUILDER_WINDOW_SLOTS <= tick <= line.end_tick:
                self.hazard(kind, "counters", tick, f"card {line.card} line {line.index} is cut")

    def _near_first_lines(self, tick, selected, kind):
        for line in self.lines:
            if line.first and selected(line) and line.header_tick is not None \
                    and abs(line.header_tick - tick) <= BUILDER_WINDOW_SLOTS:
                self.hazard(kind, "bytes", tick,
                            f"first line {line.index} of card {line.card} may be taken or dropped")

    def _commit_lines(self, tick, old_entries, new_entries, restarted, removed):
        """Lines whose outcome depends on when the core passes the COMMIT record.

        A line that the new entry would drop anyway only changes counters.
        """
        first_frames = {}
        old_pairs = set()
        for flow in restarted:
            first_frames[(new_entries[flow].card, new_entries[flow].slot)] = new_entries[flow].first_frame
            if old_entries[flow].enable:
                old_pairs.add((old_entries[flow].card, old_entries[flow].slot))
        for flow in removed:
            old_pairs.add((old_entries[flow].card, old_entries[flow].slot))
        for line in self.lines:
            pair = (line.card, line.slot)
            if pair not in first_frames and pair not in old_pairs:
                continue
            if line.header_tick is None or line.end_tick is None:
                continue
            finish = self.tick_at(line.end_ns + READY_LATENCY_NS + READY_UNCERTAINTY_NS) or line.end_tick
            if line.header_tick <= tick + BUILDER_WINDOW_SLOTS and finish >= tick:
                taken = pair in first_frames and line.first \
                    and serial_ge(line.frame, first_frames[pair], 16)
                self.hazard("commit", "bytes" if taken else "counters", tick,
                            f"card {line.card} line {line.index} meets the COMMIT record")

    def _scheduler_events(self, tick, run_index, scheduler, events):
        record = self.runs[run_index]
        commit_checked = False
        for event in events:
            kind = event["kind"]
            phase = EVENT_PHASE.get(kind, EVENT_PHASE["card"])
            if not commit_checked and phase >= EVENT_PHASE["card"]:
                self._take_commit(tick, run_index, scheduler)
                commit_checked = True
            if kind in HOST_ACCESSES and self.core_down:
                self._refuse(tick, event, "in_reset")
            elif kind == "time_load":
                scheduler.time = fixed(int(event["ns"]), int(event.get("fraction", 0)))
            elif kind == "trim":
                scheduler.set_trim((int(event["ns"]) << 32) + int(event.get("fraction", 0)))
            elif kind in ("write", "writes"):
                writes = [(event["address"], event["data"])] if kind == "write" else event["writes"]
                for address, data in writes:
                    self._write(tick, int(address), int(data))
            elif kind == "tau_min":
                scheduler.tau_min = int(event["value"]) & 0xFFFF
            elif kind == "commit":
                if scheduler.pending_commit is not None:
                    self.hazard("commit", "bytes", tick, "commit written while another is pending")
                scheduler.pending_commit = int(event["time"]) & (1 << 64) - 1
                self.commit_wait = True
            elif kind == "card":
                scheduler.set_card(int(event["card"]), bool(event["up"]))
            elif kind == "core_reset":
                scheduler.set_core_down(True)
            elif kind == "core_release":
                scheduler.set_core_down(False)
            elif kind == "pause":
                if event["on"] and not scheduler.paused:
                    self.pauses.append(tick)
                scheduler.paused = bool(event["on"])
            elif kind == "egress_reset":
                scheduler.egress_up = False
                record.cuts.append(("egress", tick, rawcol(scheduler.slot) - RESET_GUARD_COLUMNS,
                                    rawcol(int(event["sync_slot"])) + SYNC_AHEAD_COLUMNS))
            elif kind == "link_test":
                scheduler.egress_up = False
                self._link_test(tick, record, event)
            elif kind == "sync":
                record.syncs.append((scheduler.slot, rawcol(scheduler.slot) + SYNC_AHEAD_COLUMNS))
                self.sync_ticks.append(tick)
            elif kind == "egress_up":
                scheduler.egress_up = True
            elif kind == "increment":
                scheduler.set_increment(fixed(int(event["ns"]), int(event.get("fraction", 0))),
                                        int(event.get("trim", 0)))
        if not commit_checked:
            self._take_commit(tick, run_index, scheduler)

    def _link_test(self, tick, record, event):
        """A pattern at the transmitter from egress column ``column``, seen by the scheduler
        from this slot as an egress out of step until ``up_slot``."""
        end = event.get("end_slot")
        if end is not None and int(end) < self.locate(tick)[1] + BUILDER_WINDOW_SLOTS:
            self.hazard("link_test", "bytes", tick, "items decided before the pattern may reach the "
                        "transmitter after it has ended")
        resume = rawcol(int(event["sync_slot"])) + SYNC_AHEAD_COLUMNS
        record.cuts.append(("link_test", tick, int(event["column"]), resume, int(event.get("spread", 0))))

    def _refuse(self, tick, event, reason):
        run, slot = self.locate(tick)
        if event["kind"] == "writes":
            accesses = [(int(address), int(data)) for address, data in event["writes"]]
        elif event["kind"] == "write":
            accesses = [(int(event["address"]), int(event["data"]))]
        else:
            accesses = [(None, None)]
        for address, data in accesses:
            self.refused_writes.append({"run": run, "slot": slot, "kind": event["kind"], "reason": reason,
                                        "address": address, "data": data})

    def _write(self, tick, address, data):
        """A shadow write, refused from a commit write until the core passes its COMMIT record."""
        if self.commit_wait:
            self._refuse(tick, {"kind": "write", "address": address, "data": data}, "busy")
            return
        for when in self.recent_commits:
            if when >= tick - BUILDER_WINDOW_SLOTS:
                self.hazard("write", "bytes", tick, f"write to {address:#06x} may be refused")
        self.tables.write(1 - self.core.bank, address, data)

    def _take_commit(self, tick, run_index, scheduler):
        if scheduler.pending_commit is None:
            return
        old_entries = self.tables.flows(scheduler.bank)
        outcome = scheduler.take_commit()
        if outcome is None:
            return
        record = {"run": run_index, "slot": scheduler.slot, "taken": outcome["taken"], "bank": scheduler.bank}
        restarted, removed = [], []
        if outcome["taken"]:
            restarted, removed = outcome["restarted"], outcome["removed"]
            record.update(restarted=restarted, removed=removed)
            new_entries = self.tables.flows(scheduler.bank)
            for flow in restarted:
                for problem in new_entries[flow].problems():
                    self.hazard("table", "bytes", tick, problem, flow)
            self._commit_lines(tick, old_entries, new_entries, restarted, removed)
        self.recent_commits.append(tick)
        self.pending_commit_record = (outcome["record"], restarted, removed)
        self.commits.append(record)

    # CORE SIDE OF DECISIONS
    def _deliver(self, tick, run_index, decision, flush):
        record = self.runs[run_index]
        delivered = not self.core_down
        self.decisions.append({"run": run_index, "slot": decision.slot, "kind": KIND_NAMES[decision.kind],
                               "delivered": delivered, **decision.record()})
        if decision.kind == SEND:
            packet = Packet(run_index, decision.slot, decision.flow, decision.sequence, decision.tag,
                            decision.start, decision.columns)
            record.packets.append(packet)
            self.recent_sends.append((tick, decision.card, decision.flow))
            if delivered:
                packet.body, freed = self.core.send(decision)
                if packet.body is not None:
                    self.core.binned[-1].update(run=run_index, tick=tick)
                self.free_log[decision.flow].append((tick, freed))
            else:
                packet.lost = True
        elif decision.kind == SKIP and delivered:
            if self.core.unready_at_or_before(decision.flow, decision.tag):
                self.hazard("skip_drop", "counters", tick, f"SKIP of {decision.tag:#x} meets a fragment "
                            "still being written", decision.flow)
            code = MON_MUTE_SKIP if decision.reason == REASON_MUTED else MON_LATE_SKIP
            freed = self.core.skip(decision, code)
            self.free_log[decision.flow].append((tick, freed))
            self.skip_log[decision.flow].append((tick, decision.tag))
        elif decision.kind == COMMIT and delivered:
            restarted, removed = flush
            self.commit_wait = False
            self.bank_before_commit = self.core.bank
            self.core.bank = decision.bank
            entries = self.tables.flows(decision.bank)
            for flow in restarted:
                self.core.restart(flow, entries[flow].first_frame)
            for flow in removed:
                self.core.flush(flow)
        elif decision.kind == RESTART and delivered:
            self.core.restart_record(decision.flow, decision.tag >> 16)

    def _prune(self, tick):
        horizon = tick - BUILDER_WINDOW_SLOTS - 1
        for log in list(self.free_log.values()) + list(self.skip_log.values()):
            while log and log[0][0] < horizon:
                log.popleft()
        while self.recent_sends and self.recent_sends[0][0] < horizon:
            self.recent_sends.popleft()
        while self.recent_commits and self.recent_commits[0] < horizon:
            self.recent_commits.popleft()

    # RUNS
    def _start_run(self, run_index, scheduler):
        if run_index == 0:
            return
        start_tick = self.runs[run_index].base
        if self.core_down:
            self.hazard("restart", "bytes", start_tick, "the core is in reset when the scheduler takes its bank")
        restarts = scheduler.restart_all()
        now = scheduler.time >> 32
        for flow, state in enumerate(scheduler.flows):
            if state is not None and (state.next_send >> 32) - now < RESTART_WINDOW_NS:
                self.hazard("restart", "bytes", start_tick, "next frame start is close to the loaded time", flow)
        for decision in restarts:
            self._deliver(start_tick, run_index, decision, None)
            self._restart_lines(start_tick, scheduler, decision)

    def _restart_lines(self, tick, scheduler, decision):
        """Lines that the unpacker may see before or after the RESTART record."""
        entry = scheduler.tables.flow(scheduler.bank, decision.flow)
        frame = decision.tag >> 16
        for line in self.lines:
            if line.card == entry.card and line.slot == entry.slot and line.header_tick is not None \
                    and tick <= line.header_tick <= tick + BUILDER_WINDOW_SLOTS \
                    and serial_ge(line.frame, frame, 16):
                self.hazard("restart", "bytes", tick,
                            f"card {line.card} line {line.index} may be taken or dropped", decision.flow)

    def _end_run(self, run_index, scheduler):
        record = self.runs[run_index]
        end_tick = record.base + record.slots
        passed = self.scenario["runs"][run_index].get("commit_passed")
        near = [when for when in self.recent_commits if when >= end_tick - BUILDER_WINDOW_SLOTS]
        if near and passed is None:
            self.hazard("commit", "bytes", near[-1], "COMMIT record may be lost in a scheduler reset")
        elif passed is False and not near:
            self.hazard("commit", "bytes", end_tick, "a COMMIT record is given as lost with none "
                        "in the builder window before the reset")
        last = run_index + 1 == len(self.runs)
        if not last:
            record.cuts.append(("scheduler", end_tick, rawcol(scheduler.slot) - RESET_GUARD_COLUMNS, None))
            self.core.scheduler_reset()
            if near and passed is False and self.bank_before_commit is not None:
                # The core never passed the record, so its wait ends here as a loss and the
                # next run takes the bank from before the commit.
                self.core.bank = self.bank_before_commit
                self.commit_wait = True
            if self.commit_wait:
                self.commit_losses.append({"run": run_index, "slot": scheduler.slot})
                self.commit_wait = False
        ends = [p.end for p in record.packets]
        record.end_column = max([rawcol(scheduler.slot)] + ends)

    def run(self):
        for line in self.lines:
            self.push(line.header_tick, line.end_ns, 0, self._line_header, line)
            self.push(line.end_tick, line.end_ns, 3, self._line_end, line)
        for run_index, run in enumerate(self.scenario["runs"]):
            record = self.runs[run_index]
            scheduler = Scheduler(self.tables, self.core.bank, fixed(*_pair(run.get("time"), (0, 0))),
                                  fixed(*_pair(run.get("increment"), SLOT_INCREMENT)), self.trace)
            scheduler.card_down = list(self.card_down)
            scheduler.core_down = self.core_down
            self._start_run(run_index, scheduler)
            events = self._slot_events(run)
            self.pending_ready = []
            for slot in range(record.slots):
                tick = record.base + slot
                slot_events = events.get(slot, [])
                self._core_side(tick, record, scheduler, slot_events)
                self._drain(tick)
                self.pending_commit_record = None
                self._scheduler_events(tick, run_index, scheduler, slot_events)
                for event in self.pending_ready:
                    state = scheduler.flows[event["flow"]]
                    event["previous"] = None if state is None else state.ready_tag
                    scheduler.ready(event["flow"], event["tag"])
                    self.ready_log.append(event)
                self.pending_ready = []
                scheduler.apply_increment()
                decisions, candidates = scheduler.decide()
                for flow, tag, newest, gated in candidates:
                    if gated:
                        self.candidate_log[flow].append((tick, tag, newest))
                if self.pending_commit_record is not None:
                    commit, restarted, removed = self.pending_commit_record
                    self._deliver(tick, run_index, commit, (restarted, removed))
                for decision in decisions:
                    self._deliver(tick, run_index, decision, None)
                scheduler.end_slot()
                self._prune(tick)
            self._end_run(run_index, scheduler)
            record.trace = scheduler.trace
        self._ready_hazards()
        for number, record in enumerate(self.runs):
            self._apply_cuts(number, record)
        return self._result()

    def _ready_hazards(self):
        for event in self.ready_log:
            entries = self.candidate_log.get(event["flow"], [])
            low = bisect.bisect_left(entries, (event["early"],))
            for tick, tag, newest in entries[low:]:
                if tick > event["late"]:
                    break
                if tick < event["tick"]:
                    model = newest is not None and tag_at_or_after(newest, tag)
                    other = tag_at_or_after(event["tag"], tag)
                elif newest == event["tag"]:
                    model = tag_at_or_after(event["tag"], tag)
                    other = event["previous"] is not None and tag_at_or_after(event["previous"], tag)
                else:
                    continue
                if model != other:
                    self.hazard("ready", "bytes", tick, f"turn {tag:#x} depends on when fragment "
                                f"{event['tag']:#x} becomes ready", event["flow"])
                    break

    def _apply_cuts(self, number, record):
        for kind, tick, cut, resume, *spread in record.cuts:
            if kind == "link_test":
                self._pattern_cut(record, tick, cut, resume, spread[0])
                continue
            lost = [p for p in record.packets if p.body is not None and not p.lost
                    and record.base + p.slot < tick and p.end > cut]
            for packet in lost:
                packet.lost = True
                if kind == "egress" and packet.start >= resume:
                    self.hazard("egress_reset", "bytes", tick,
                                f"packet at column {packet.start} may still be sent", packet.flow)
            if kind == "core":
                for packet in lost:
                    record.gaps.append((packet.start, packet.end))
                    self._align_after_gap(record, packet.end)
            else:
                end = max([resume if resume is not None else 1 << 62] + [p.end for p in lost])
                record.gaps.append((cut, end))

    def _pattern_cut(self, record, tick, first, resume, spread):
        """Items decided before the scheduler saw the pattern and not ended before its first
        column are lost. A packet has ended when its /T/ column came before that column, and
        an empty slot when its start column did. The egress numbers its columns as the
        descriptors do, so ``first`` needs no offset. ``spread`` is its uncertainty."""
        ends = [resume]
        for packet in record.packets:
            if packet.lost or record.base + packet.slot >= tick:
                continue
            if packet.body is not None:
                last = packet.start + packet.columns - 2
                if first - 1 - spread <= last <= first + spread:
                    self.hazard("link_test", "bytes", tick, f"/T/ column {last} of the packet at "
                                f"{packet.start} meets the pattern's first column {first}", packet.flow)
                packet.lost = last >= first
            else:
                if rawcol(packet.slot) + 1 < first + spread and first - spread <= packet.start:
                    self.hazard("link_test", "bytes", tick, f"empty slot at {packet.start} may be "
                                "taken before or after the pattern starts", packet.flow)
                packet.lost = first <= packet.start
            if packet.lost:
                ends.append(packet.end)
        record.gaps.append((first - spread, max(ends)))

    def _align_after_gap(self, record, end):
        """A packet cut by a core reset may or may not have sent its /A/ column, so an idle
        multiple of 16 within the guard after it is not fixed either."""
        for column in range(end, end + ALIGN_GUARD):
            if column % ALIGN_PERIOD == 0 and not any(p.start <= column < p.end for p in record.packets
                                                      if p.body is not None and not p.lost):
                record.gaps.append((column, column + 1))

    def _result(self):
        egress = {"packets": 0, "empty": 0, "lost": 0,
                  "pauses": sum(tick >= self.counted_from for tick in self.pauses),
                  "syncs": sum(tick >= self.counted_from for tick in self.sync_ticks)}
        packets = []
        for record in self.runs:
            for packet in record.packets:
                packets.append(packet)
                if record.base + packet.slot < self.counted_from:
                    continue
                if packet.lost:
                    egress["lost"] += 1
                elif packet.body is None:
                    egress["empty"] += 1
                else:
                    egress["packets"] += 1
        return Result(self.decisions, packets, self.commits, self.refused_writes, self.commit_losses,
                      self.hazards, self.runs, self.core.flow_counts, self.core.card_counts, egress,
                      self.core.binned, self.core.flow_bins)


def run_scenario(scenario, trace=False):
    return Model(scenario, trace).run()

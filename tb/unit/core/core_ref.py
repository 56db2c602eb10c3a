import random
import struct
import zlib
from collections import Counter, defaultdict

KIND_DATA, KIND_HEAD, KIND_END = 0, 1, 2
SEND, SKIP, COMMIT, RESTART = 0, 1, 2, 3

EV_SENT, EV_LATE, EV_MUTED, EV_MISSING, EV_STALE = 0, 1, 2, 3, 4
EV_RECEIVED, EV_RING_FULL, EV_CRC, EV_LENGTH, EV_WAITING = 5, 6, 7, 8, 9

BUILDER = 4


def tag_of(frame, line, index):
    return ((frame & 0xFFFF) << 16) | ((line & 0xFFF) << 4) | (index & 0xF)


def tag_before(a, b):
    return ((a - b) & 0xFFFFFFFF) >= 0x80000000


def frame_at_or_after(a, b):
    return ((a - b) & 0xFFFF) < 0x8000


def ones_sum(data):
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


class Entry:
    """One flow table entry, kept as its 16 words."""

    def __init__(self):
        self.words = [0] * 16

    def field(self, word, low, width):
        return (self.words[word] >> low) & ((1 << width) - 1)

    enable = property(lambda self: self.field(0, 0, 1))
    card = property(lambda self: self.field(0, 1, 2))
    slot = property(lambda self: self.field(0, 3, 3))
    epoch = property(lambda self: self.field(0, 8, 8))
    group = property(lambda self: self.field(1, 0, 8))
    packing = property(lambda self: self.field(1, 8, 8))
    frags = property(lambda self: self.field(1, 16, 4))
    frag_bytes = property(lambda self: self.field(2, 0, 11))
    line_bytes = property(lambda self: self.field(2, 16, 16))
    lines = property(lambda self: self.field(3, 0, 12))
    first_frame = property(lambda self: self.field(3, 16, 16))
    base = property(lambda self: self.field(4, 0, 13))
    slots = property(lambda self: self.field(4, 16, 6))
    dest = property(lambda self: self.words[5])

    def last_bytes(self):
        return self.line_bytes - (self.frags - 1) * self.frag_bytes


class Wait:
    """What a flow's next line must satisfy before the unpacker takes it."""

    def __init__(self, first=True, record=False, entry=False, frame=None):
        self.first = first            # the first-line flag
        self.record = record          # a RESTART record first
        self.entry = entry            # a frame at or after the entry's first frame
        self.frame = frame            # a frame at or after the RESTART record's

    def accepts(self, entry, first, frame):
        return not self.record and (first or not self.first) \
            and (not self.entry or frame_at_or_after(frame, entry.first_frame)) \
            and (self.frame is None or frame_at_or_after(frame, self.frame))


class Model:
    """Core behaviour at the level of rings, lines and decisions."""

    def __init__(self, bank_init=0):
        self.tables = [[Entry() for _ in range(32)] for _ in range(2)]
        self.core_reset(bank_init)
        self.packets = []
        self.ready = defaultdict(list)
        self.events = Counter()
        self.probes = []
        self.passed = 0                # COMMIT records the core has passed

    def core_reset(self, bank_init):
        """The table survives, everything else starts again."""
        self.active = bank_init
        self.rings = [[] for _ in range(32)]
        self.waits = [Wait() for _ in range(32)]
        self.partial = [None] * 4      # (flow, codes) of a line cut off by the card
        self.scheduler_down = False

    def entry(self, flow, bank=None):
        return self.tables[self.active if bank is None else bank][flow]

    def event(self, source, flow, code, amount=1, bin=0):
        self.events[(source, flow, code, amount, bin)] += 1

    # TABLE
    def write(self, addr, value):
        self.tables[1 - self.active][addr >> 4].words[addr & 15] = value

    def lookup(self, card, slot):
        for flow in range(32):
            e = self.entry(flow)
            if e.enable and e.card == card and e.slot == slot:
                return flow
        return None

    # UNPACKER
    # Every line of a flow counts as received, and adds its drop reason and
    # errors. A line cut off by the card counts as received and aborted.
    def line(self, card, slot, frame, line, payload, first, header_length, end):
        """end is None for a line cut off by the card, else (crc_ok, length_error, aborted)."""
        flow = self.lookup(card, slot)
        self.partial[card] = None
        if flow is None or self.scheduler_down:
            return
        e = self.entry(flow)
        last = e.last_bytes()
        if not (header_length == e.line_bytes and e.frags != 0 and 1 <= last <= e.frag_bytes
                and e.slots != 0):
            self.finish(card, flow, [EV_LENGTH], end)
            return
        if not self.waits[flow].accepts(e, first, frame):
            self.finish(card, flow, [EV_WAITING], end)
            return
        self.waits[flow] = Wait(first=False)
        ring = self.rings[flow]
        for index in range(e.frags):
            start = index * e.frag_bytes
            size = e.frag_bytes if index < e.frags - 1 else last
            if len(payload) < start + size:
                # The line ends inside this fragment
                self.finish(card, flow, [EV_LENGTH], end)
                return
            if len(ring) >= e.slots:
                self.finish(card, flow, [EV_RING_FULL], end)
                return
            tag = tag_of(frame, line, index)
            ring.append((tag, bytes(payload[start:start + size])))
            self.ready[flow].append(tag)
        self.finish(card, flow, [], end)

    def finish(self, card, flow, codes, end):
        if end is None:
            self.partial[card] = (flow, codes)
            return
        crc_ok, length_error, aborted = end
        codes = set(codes) | {EV_RECEIVED}
        if not crc_ok and not length_error and not aborted:
            codes.add(EV_CRC)
        if length_error or aborted:
            codes.add(EV_LENGTH)
        for code in codes:
            self.event(card, flow, code)

    def card_down(self, card):
        if self.partial[card] is not None:
            flow, codes = self.partial[card]
            for code in set(codes) | {EV_RECEIVED, EV_LENGTH}:
                self.event(card, flow, code)
            self.partial[card] = None
        for flow in range(32):
            if self.entry(flow).card == card:
                self.rings[flow] = []
                self.waits[flow].first = True

    def sched_down(self, down=True):
        """A scheduler reset drops lines uncounted, then every line until the flow's RESTART record."""
        self.scheduler_down = down
        if down:
            for flow in range(32):
                self.rings[flow] = []
                self.waits[flow] = Wait(first=False, record=True)

    def restart(self, flow, frame):
        self.waits[flow] = Wait(first=self.waits[flow].first, frame=frame)

    # BUILDER
    def header(self, flow, seq, bank, tag, next_ns, payload):
        e = self.entry(flow, bank)
        frame, line, index = tag >> 16, (tag >> 4) & 0xFFF, tag & 0xF
        last_of_line = index == e.frags - 1
        flags = ((line == 0 and index == 0) << 7) | ((last_of_line and line == e.lines - 1) << 6)
        flags |= (last_of_line << 5) | flow
        head = bytearray(struct.pack(">BBHIQHHHHBBHH", 0x10, flags, seq, e.dest, next_ns,
                                     frame, line, index * e.frag_bytes, payload,
                                     e.group, e.packing, e.lines, 0))
        head += struct.pack(">H", 0xFFFF ^ ones_sum(head))
        return bytes(head)

    def decision(self, kind, flow, bank, seq, tag, start, next_ns, reason=0, bin=0):
        if kind == COMMIT:
            self.commit(bank)
            return
        if kind == RESTART:
            self.restart(flow, tag >> 16)
            return
        ring = self.rings[flow]
        while ring and tag_before(ring[0][0], tag):
            ring.pop(0)
            self.event(BUILDER, flow, EV_STALE)
        if kind == SKIP:
            if ring and ring[0][0] == tag:
                ring.pop(0)
            self.event(BUILDER, flow, EV_MUTED if reason else EV_LATE)
            return
        if ring and ring[0][0] == tag:
            _, payload = ring.pop(0)
            head = self.header(flow, seq, bank, tag, next_ns, len(payload))
            body = head + payload
            body += struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)
            self.packets.append(dict(start=start, empty=False, body=body, flow=flow, seq=seq,
                                     tag=tag, next_ns=next_ns, bank=bank))
            self.event(BUILDER, flow, EV_SENT, len(body), bin)
        else:
            e = self.entry(flow, bank)
            index = tag & 0xF
            size = e.last_bytes() if index == e.frags - 1 else e.frag_bytes
            self.packets.append(dict(start=start, empty=True, length=(size + 36) & 0xFFFF,
                                     flow=flow, tag=tag))
            self.event(BUILDER, flow, EV_MISSING)

    def commit(self, bank):
        if bank != self.active:
            for flow in range(32):
                old, new = self.entry(flow), self.entry(flow, bank)
                removed = old.enable and not new.enable
                restarted = new.enable and (not old.enable or old.epoch != new.epoch)
                if removed or restarted:
                    self.rings[flow] = []
                if restarted:
                    self.waits[flow] = Wait(entry=True)
        self.active = bank
        self.passed += 1


class Scenario:
    """Builds a command file for tb_core and keeps the model in step with it."""

    # A fault to plant in the card words only, for showing that the check fails
    planted_fault = None

    def __init__(self, name, seed=1, bank_init=0):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.model = Model(bank_init)
        self.ignore = []              # marker pairs whose outputs are not checked
        self.rate_checks = []         # (begin marker, end marker, packets, cycles per packet)
        self.inject = Scenario.planted_fault
        self.command(f"I {bank_init}")
        self.command("Z 4")
        for card in range(4):
            self.command(f"U {card} 1")

    def command(self, text):
        self.commands.append(text)

    def marker(self, text):
        self.command(f"T {text}")

    # TABLE
    def write(self, flow, field, value):
        self.command(f"W {flow * 16 + field:x} {value & 0xFFFFFFFF:x}")
        self.model.write(flow * 16 + field, value & 0xFFFFFFFF)

    def flow(self, flow, card, slot, epoch=1, enable=1, group=5, packing=2, frags=2,
             frag_bytes=185, line_bytes=None, lines=4, base=0, slots=8, dest=None, first_frame=0):
        if line_bytes is None:
            line_bytes = frags * frag_bytes
        if dest is None:
            dest = 0xC0A80000 + flow * 0x101
        words = [enable | (card << 1) | (slot << 3) | (epoch << 8),
                 group | (packing << 8) | (frags << 16),
                 frag_bytes | (line_bytes << 16),
                 lines | (first_frame << 16),
                 base | (slots << 16),
                 dest]
        for field, value in enumerate(words):
            self.write(flow, field, value)

    def probe(self):
        self.command("P")
        self.model.probes.append((self.model.passed, self.model.active))

    # CARD LINES
    def line(self, card, slot, frame, line, size=None, payload=None, first=False, last=False,
             header_length=None, crc_ok=True, length_error=False, aborted=False, end=True,
             cut=None):
        if payload is None:
            payload = bytes(self.rng.randrange(256) for _ in range(size))
        if header_length is None:
            header_length = len(payload)
        sent = payload if cut is None else payload[:cut]
        head = slot | (last << 6) | (first << 7) | (frame << 16) | (line << 32) | (header_length << 48)
        words = [(KIND_HEAD << 70) | head]
        for i in range(0, len(sent), 8):
            chunk = sent[i:i + 8]
            value = int.from_bytes(chunk, "little")
            if self.inject == "payload" and i == 8 and len(chunk) == 8:
                value ^= 0x10
                self.inject = "done"
            words.append((KIND_DATA << 70) | (len(chunk) << 66) | value)
        if end:
            status = int(crc_ok) | (int(length_error) << 1) | (int(aborted) << 2)
            if self.inject == "crc" and status == 1:
                status = 0
                self.inject = "done"
            words.append((KIND_END << 70) | status)
        for w in words:
            self.command(f"K {card} {w:018x}")
        self.model.line(card, slot, frame, line, sent, first, header_length,
                        (crc_ok, length_error, aborted) if end else None)
        return payload

    def card_up(self, card, up):
        self.command(f"U {card} {int(up)}")
        if not up:
            self.model.card_down(card)

    # DECISIONS
    def decision(self, kind, flow, bank=None, seq=0, tag=0, start=0, next_ns=0, reason=0, bin=0):
        if bank is None:
            bank = self.model.active
        record = (bin << 154) | (kind << 152) | (reason << 150) | (flow << 145) | (bank << 144) | (seq << 128)
        record |= (tag << 96) | (start << 64) | next_ns
        self.command(f"D {record:040x}")
        self.model.decision(kind, flow, bank, seq, tag, start, next_ns, reason, bin)

    def send(self, flow, tag, seq=None, start=None, next_ns=None, bank=None):
        if seq is None:
            seq = self.rng.randrange(65536)
        if start is None:
            start = self.rng.randrange(1 << 32)
        if next_ns is None:
            next_ns = self.rng.randrange(1 << 64)
        # the bin is taken from the sequence number so that the random stream stays as it was
        self.decision(SEND, flow, bank, seq, tag, start, next_ns, bin=seq % 16)

    def skip(self, flow, tag, reason, bank=None):
        self.decision(SKIP, flow, bank, 0, tag, 0, 0, reason)

    def commit(self, bank):
        self.decision(COMMIT, 0, bank)

    def restart(self, flow, frame):
        self.decision(RESTART, flow, tag=(frame & 0xFFFF) << 16)

    def bank_init(self, bank):
        """The bank the scheduler offers after a core reset. A planted fault offers the other."""
        self.command(f"I {bank ^ (self.inject == 'bank')}")

    def quiet(self, cycles=60):
        self.command(f"Q {cycles}")

    def setup(self, flows):
        """Writes every entry into the shadow bank and commits it."""
        for args in flows:
            self.flow(**args)
        self.commit(1 - self.model.active)
        self.quiet()

    def text(self):
        return "\n".join(self.commands + ["end"]) + "\n"


# CHECKER

def value(text, base=10):
    """A logged number, or None when the simulator printed unknown bits."""
    try:
        return int(text, base)
    except ValueError:
        return None


def parse_log(path):
    lines = open(path).read().split("\n")
    out = []
    for text in lines:
        if text:
            parts = text.split()
            out.append((parts[0], int(parts[1]) if len(parts) > 1 and parts[1].isdigit() else 0, parts))
    return out


def check(scenario, log_path):
    """Returns a list of failure messages, empty when the log matches the model."""
    failures = []
    records = parse_log(log_path)
    model = scenario.model

    markers = {}
    for kind, cycle, parts in records:
        if kind == "T":
            markers[parts[2]] = cycle
    windows = [(markers.get(a, 0), markers.get(b, 1 << 60)) for a, b in scenario.ignore]

    def ignored(cycle):
        return any(a <= cycle <= b for a, b in windows)

    if not any(kind == "END" for kind, _, _ in records):
        failures.append("log has no END line, the simulation did not finish")
    for kind, cycle, parts in records:
        if kind == "ERR":
            failures.append("testbench: " + " ".join(parts[2:]))

    # Egress words into packets
    packets = []
    current = None
    for kind, cycle, parts in records:
        if kind != "G" or ignored(cycle):
            continue
        try:
            ctl = int(parts[2], 16)
            data = int(parts[3], 16)
        except ValueError:
            failures.append(f"cycle {cycle}: egress word with unknown bits {parts[2]} {parts[3]}")
            continue
        if current is None:
            if not ctl & 0x20:
                failures.append(f"cycle {cycle}: body word {ctl:02x} without a descriptor")
                continue
            length = (data >> 32) & 0xFFFF
            start = data & 0xFFFFFFFF
            if ctl & 0x40:
                packets.append(dict(start=start, empty=True, length=length, cycle=cycle,
                                    ctl=ctl, high=data >> 48))
            else:
                current = dict(start=start, empty=False, length=length, body=b"", cycle=cycle,
                               words=[], ctl=ctl, high=data >> 48)
            continue
        count = ctl & 0xF
        current["words"].append(ctl)
        current["body"] += data.to_bytes(8, "little")[:count]
        if ctl & 0x10:
            current["end_cycle"] = cycle
            packets.append(current)
            current = None
    if current is not None:
        failures.append("last packet has no last word")

    expected = model.packets
    if len(packets) != len(expected):
        failures.append(f"{len(packets)} egress packets, expected {len(expected)}")
    for n, (got, want) in enumerate(zip(packets, expected)):
        where = f"packet {n} (flow {want['flow']}, tag {want['tag']:08x})"
        if got["empty"] != want["empty"]:
            failures.append(f"{where}: empty slot {got['empty']}, expected {want['empty']}")
            continue
        if got["start"] != want["start"]:
            failures.append(f"{where}: start column {got['start']:x}, expected {want['start']:x}")
        if got["high"] != 0 or got["ctl"] & 0x9F:
            failures.append(f"{where}: descriptor carries stray bits")
        if want["empty"]:
            if got["length"] != want["length"]:
                failures.append(f"{where}: empty slot length {got['length']}, expected {want['length']}")
            continue
        failures += check_packet(where, got, want)
    for want in expected[len(packets):len(packets) + 3]:
        failures.append(f"missing packet for flow {want['flow']} tag {want['tag']:08x}")

    # Ready records, in order per flow
    ready = defaultdict(list)
    for kind, cycle, parts in records:
        if kind == "Y" and not ignored(cycle):
            ready[value(parts[2])].append(value(parts[3], 16))
    for flow in sorted(set(ready) | set(model.ready), key=str):
        if ready[flow] != model.ready[flow]:
            failures.append(f"flow {flow} ready tags {ready[flow]}, expected {model.ready[flow]}")

    # Monitor events
    events = Counter()
    for kind, cycle, parts in records:
        if kind == "M" and not ignored(cycle):
            events[tuple(value(p) for p in parts[2:7])] += 1
    if events != model.events:
        for key in sorted(set(events) | set(model.events), key=str):
            if events[key] != model.events[key]:
                source, flow, code, amount, bin = key
                failures.append(f"monitor source {source} flow {flow} code {code} amount {amount} bin {bin}: "
                                f"{events[key]} events, expected {model.events[key]}")

    # Passed COMMIT records and bank probes
    probes = [(value(p[2]), value(p[3])) for kind, _, p in records if kind == "P"]
    if probes != model.probes:
        failures.append(f"passed COMMIT records and bank probes {probes}, expected {model.probes}")

    # Throughput
    for begin, end, count, limit in scenario.rate_checks:
        a, b = markers.get(begin), markers.get(end)
        batch = [p for p in packets if a is not None and b is not None and a <= p["cycle"] <= b]
        if len(batch) != count:
            failures.append(f"rate check {begin}: {len(batch)} packets, expected {count}")
            continue
        span = batch[-1]["end_cycle"] - batch[0]["cycle"] + 1
        if span > count * limit:
            failures.append(f"rate check {begin}: {span} cycles for {count} packets, "
                            f"limit {limit} a packet")
        scenario.rate_results = getattr(scenario, "rate_results", []) + [(begin, span, count)]
    return failures


def check_packet(where, got, want):
    """Checks one packet field by field, then byte for byte."""
    failures = []
    body = got["body"]
    if got["length"] != len(body):
        failures.append(f"{where}: descriptor length {got['length']}, body has {len(body)} bytes")
    words = got["words"]
    for i, ctl in enumerate(words):
        count, last = ctl & 0xF, bool(ctl & 0x10)
        if i < len(words) - 1 and (count != 8 or last):
            failures.append(f"{where}: body word {i} has count {count}")
        if ctl & 0xE0:
            failures.append(f"{where}: body word {i} has control bits {ctl:02x}")
    if len(body) < 36:
        return failures + [f"{where}: body of {len(body)} bytes"]

    if zlib.crc32(body[:-4]) & 0xFFFFFFFF != struct.unpack("<I", body[-4:])[0]:
        failures.append(f"{where}: CRC-32 does not match zlib.crc32 of header and payload")
    if ones_sum(body[:32]) != 0xFFFF:
        failures.append(f"{where}: header checksum does not verify")

    fields = struct.unpack(">BBHIQHHHHBBHHH", body[:32])
    names = ["version", "flags", "sequence", "destination", "next-send", "frame", "line",
             "offset", "length", "group", "packing", "lines", "reserved", "checksum"]
    ref = struct.unpack(">BBHIQHHHHBBHHH", want["body"][:32])
    for name, a, b in zip(names, fields, ref):
        if a != b:
            failures.append(f"{where}: header {name} {a:#x}, expected {b:#x}")
    if body[32:-4] != want["body"][32:-4]:
        diff = next(i for i in range(min(len(body), len(want["body"])) - 36)
                    if body[32 + i] != want["body"][32 + i]) if len(body) == len(want["body"]) else -1
        failures.append(f"{where}: payload differs (first at byte {diff})")
    elif body != want["body"]:
        failures.append(f"{where}: body differs from the reference")
    return failures

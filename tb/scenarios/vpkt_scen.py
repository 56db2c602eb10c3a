import json
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vpkt_regs  # noqa: E402

PACKING_CODES = {group: code for code, group in vpkt_regs.PACKING_GROUP_BYTES.items()}

COLUMN_NS = Fraction(50, 3)          # one link or card column, 10 bits at 600 Mb/s
SPI_HALF_NS = 20.0                   # 25 MHz
SPI_HOLD_NS = 40.0
SPI_GAP_NS = 200.0
SPI_TRANSFER_NS = SPI_HALF_NS + 63 * 2 * SPI_HALF_NS + SPI_HOLD_NS + SPI_GAP_NS
CMD_WRITE = 0x02
CMD_READ = 0x03
FRACTION = 1 << 32
COMMIT_BUSY_NS = 12000               # commit slot to the core passing its record, with margin
TIME_TO_LOAD_NS = 3800               # time set to the scheduler's load after a reset written next
RESET_BITS = {"card0": 0, "card1": 1, "card2": 2, "card3": 3, "core": 4, "sched": 5, "egress": 6, "time": 7}

# Scheduling time runs about this far behind testbench time after power-up, because
# the time base and the scheduler both start when their resets release. Plans only
# use it with margins of several microseconds, and the checker works from probes.
POWER_UP_NS = 1570
# After a board reset in mid-run the PLLs stay locked, so scheduling time starts again
# sooner after the pin rises than it does at power-up.
BOARD_RESTART_NS = 250
BOARD_LOW_NS = 2000                  # twice the pin's minimum low time


def to_fixed(value):
    """32.32 fixed point of a Fraction of ns, rounded to nearest."""
    scaled = round(Fraction(value) * FRACTION)
    return scaled >> 32, scaled & (FRACTION - 1)


def register(name, index=None):
    if index is None:
        return vpkt_regs.REGISTERS[name]["address"]
    array, member = name.split(".")
    block = vpkt_regs.ARRAYS[array]
    return block["base"] + index * block["stride"] + block["registers"][member][0]


def flow_address(flow, field):
    table = vpkt_regs.TABLES["FLOW_TABLE"]
    return table["base"] + table["words"] * flow + table["entry"][field][0]


def receiver_address(receiver):
    return vpkt_regs.TABLES["RX_TABLE"]["base"] + receiver


def has_mask_top():
    return "MASK_TOP" in vpkt_regs.TABLES["FLOW_TABLE"]["entry"]


def short_bytes(row):
    """Payload bytes that a planned line lacks against its length field."""
    return row[8] if len(row) > 8 else 0


def card_line_columns(length):
    """Columns one line takes on its card link: /A/, /S/, data, /T/."""
    return 3 + -(-(9 + length + 4) // 3)


class Flow:
    """One flow table entry, with the schedule that the card plans follow."""

    def __init__(self, index, card, slot, group, F, L, lines, period_ns, spacing_ns, first_start,
                 first_frame=0, mask=1, dest=None, packing=None, epoch=1, ring_base=0,
                 ring_slots=8, enable=True):
        self.index = index
        self.card = card
        self.slot = slot
        self.group = group
        self.packing = packing if packing is not None else PACKING_CODES[group]
        self.F = F
        self.L = L
        self.K = -(-L // F)
        self.lines = lines
        self.period = Fraction(period_ns)
        self.spacing = Fraction(spacing_ns)
        self.first_start = Fraction(first_start)
        self.first_frame = first_frame
        self.mask = mask
        self.dest = dest if dest is not None else 0xD0000000 | index
        self.epoch = epoch
        self.ring_base = ring_base
        self.ring_slots = ring_slots
        self.enable = enable
        if F % group or F > 1440 or self.K > 16:
            raise ValueError(f"flow {index}: F {F} with group {group} and K {self.K}")

    def fixed(self):
        first_ns, first_frac = to_fixed(self.first_start)
        return {"first": (first_ns, first_frac), "period": to_fixed(self.period),
                "spacing": to_fixed(self.spacing)}

    def words(self):
        fixed = self.fixed()
        first_ns, first_frac = fixed["first"]
        words = {
            "CTRL": int(self.enable) | (self.card << 1) | (self.slot << 3) | ((self.epoch & 0xFF) << 8),
            "FORMAT": self.group | (self.packing << 8) | ((self.K & 0xF) << 16),
            "SIZES": self.F | (self.L << 16),
            "LINES": self.lines | ((self.first_frame & 0xFFFF) << 16),
            "RING": self.ring_base | (self.ring_slots << 16),
            "DEST": self.dest,
            "FIRST_HI": first_ns >> 32,
            "FIRST_LO": first_ns & 0xFFFFFFFF,
            "FIRST_FRAC": first_frac,
            "PERIOD_NS": fixed["period"][0],
            "PERIOD_FRAC": fixed["period"][1],
            "SPACING_NS": fixed["spacing"][0],
            "SPACING_FRAC": fixed["spacing"][1],
            "MASK_LO": self.mask & 0xFFFFFFFF,
            "MASK_HI": self.mask >> 32 & 0xFFFFFFFF,
        }
        # receivers 64 to 95 take word 15, which is written only where a mask reaches it
        if self.mask >> 64:
            if not has_mask_top():
                raise ValueError(f"flow {self.index}: mask reaches receiver {self.mask.bit_length() - 1}, "
                                 "and the register map has no MASK_TOP")
            words["MASK_TOP"] = self.mask >> 64
        return words

    def ring_words(self):
        return self.ring_slots * -(-self.F // 8)

    def packet_time(self, frame, packet):
        """Scheduling time of one packet, in the same fixed point the scheduler sums."""
        fixed = self.fixed()
        start = (fixed["first"][0] << 32) + fixed["first"][1]
        period = (fixed["period"][0] << 32) + fixed["period"][1]
        spacing = (fixed["spacing"][0] << 32) + fixed["spacing"][1]
        offset = (frame - self.first_frame) & 0xFFFF
        return Fraction(start + offset * period + packet * spacing, FRACTION)

    def fragment_length(self, fragment):
        return self.F if fragment < self.K - 1 else self.L - (self.K - 1) * self.F

    def describe(self):
        return {
            "index": self.index, "card": self.card, "slot": self.slot, "group": self.group,
            "packing": self.packing, "F": self.F, "L": self.L, "K": self.K, "lines": self.lines,
            "first_frame": self.first_frame, "mask": self.mask, "dest": self.dest,
            "epoch": self.epoch, "ring_base": self.ring_base, "ring_slots": self.ring_slots,
            "enable": self.enable, "words": self.words(),
        }


class Scenario:
    def __init__(self, name, duration_ns, osc_ppm=0.0, card_ppm=(0.0, 0.0, 0.0, 0.0),
                 card_skew=((0, 0, 0),) * 4, pps_period_ns=1000000000, reset_release_ns=200.0):
        self.name = name
        self.duration_ns = duration_ns
        self.osc_ppm = osc_ppm
        self.pps_period_ns = pps_period_ns
        self.cards = [{"ppm": card_ppm[c], "skew": list(card_skew[c]), "rows": []} for c in range(4)]
        self.spi = []
        self.spi_free = 1000.0
        self.pause = []
        self.timing = []
        self.board_reset = [(0.0, 0), (reset_release_ns, 1)]
        self.commits = []
        self.banks = [dict(), dict()]    # word address to value, per bank as far as written
        self.shadow = 1
        self.receivers = {}
        self.checks = {}
        self.busy_until = 0.0
        self.rate = Fraction(1)          # scheduling ns per testbench ns
        self.offset = Fraction(POWER_UP_NS)

    # TIME
    def tb_time(self, sched_ns):
        """Estimated testbench time at which scheduling time reaches sched_ns."""
        return float(self.offset + Fraction(sched_ns) / self.rate)

    def sched_time(self, tb_ns):
        return (Fraction(tb_ns) - self.offset) * self.rate

    def sched_time_at_power_up(self, tb_ns):
        """Scheduling time at tb_ns while the nominal increment is in use."""
        return Fraction(tb_ns) - POWER_UP_NS

    # SPI
    def spi_transfer(self, command, address, data=0, at=None, hold=SPI_HOLD_NS, note=""):
        start = max(self.spi_free, at if at is not None else 0.0)
        self.spi.append((start, command, address, data & 0xFFFFFFFF, SPI_HALF_NS, hold, note))
        self.spi_free = start + SPI_TRANSFER_NS - SPI_HOLD_NS + hold
        return start

    def write(self, address, data, at=None, hold=SPI_HOLD_NS, note=""):
        return self.spi_transfer(CMD_WRITE, address, data, at, hold, note)

    def read(self, address, at=None, note=""):
        return self.spi_transfer(CMD_READ, address, 0, at, SPI_HOLD_NS, note)

    def write_reg(self, name, value, index=None, at=None, hold=SPI_HOLD_NS):
        return self.write(register(name, index), value, at, hold, note=name)

    def read_reg(self, name, index=None, at=None):
        return self.read(register(name, index), at, note=name if index is None else f"{name}.{index}")

    # TABLES
    def _table_write(self, address, value, at=None):
        # shadow writes are refused until the core has passed the last COMMIT record
        bank = self.banks[self.shadow]
        if bank.get(address) != value:
            self.write(address, value, max(at or 0.0, self.busy_until))
            bank[address] = value

    def set_receiver(self, receiver, increment, tolerance):
        self.receivers[receiver] = (increment, tolerance)

    def stage(self, flows, receivers=None, at=None):
        """Writes a whole flow table and the named receivers into the shadow bank."""
        table = {f.index: f for f in flows}
        for index in range(32):
            if index in table:
                words = table[index].words()
                for field, value in words.items():
                    self._table_write(flow_address(index, field), value, at)
                    at = None
                if has_mask_top() and "MASK_TOP" not in words and self.banks[self.shadow].get(
                        flow_address(index, "MASK_TOP")):
                    self._table_write(flow_address(index, "MASK_TOP"), 0)
            else:
                self._table_write(flow_address(index, "CTRL"), 0, at)
                at = None
        for receiver in sorted(receivers if receivers is not None else self.receivers):
            increment, tolerance = self.receivers[receiver]
            self._table_write(receiver_address(receiver), increment | (tolerance << 16))
        self.staged = table

    def commit(self, commit_sched_ns, at=None):
        """Writes the commit time. The lines planned later follow the new table."""
        commit_ns = int(commit_sched_ns)
        self.write_reg("COMMIT_TIME_HI", commit_ns >> 32, at=at)
        issued = self.write_reg("COMMIT_TIME_LO", commit_ns & 0xFFFFFFFF)
        if issued + SPI_TRANSFER_NS + 3000 > self.tb_time(commit_ns):
            raise ValueError(f"{self.name}: commit for {commit_ns} ns written too late, at {issued:.0f} ns")
        self.commits.append({"time_ns": commit_ns, "issued_tb": issued,
                             "flows": {i: f.describe() for i, f in self.staged.items()},
                             "receivers": {r: list(v) for r, v in self.receivers.items()}})
        self.shadow ^= 1
        self.busy_until = self.tb_time(commit_ns) + COMMIT_BUSY_NS
        return issued

    # CARD LINES
    def line(self, flow, frame, line, send_tb, flags=None, err=0, length=None, slot=None,
             deadline=None, short=0):
        """Plans one line frame. A deadline (testbench ns) is the time its first packet is due.

        short is the number of payload bytes that the line lacks against its length field.
        Its CRC covers the bytes it carries, and its pad fills the last column."""
        if flags is None:
            flags = (1 if line == 0 else 0) | (2 if line == flow.lines - 1 else 0)
        row = [float(send_tb), flow.slot if slot is None else slot, flags, frame & 0xFFFF, line,
               flow.L if length is None else length, err, deadline]
        if short:
            if err or not 0 < short <= row[5]:
                raise ValueError(f"{self.name}: a line {short} bytes short of {row[5]} with error {err}")
            row.append(short)
        self.cards[flow.card]["rows"].append(row)

    def frame_lines(self, flow, frame, lead_ns, skip_lines=(), errors=None, late=(), short=None):
        """Plans every line of one frame, each lead_ns ahead of its first packet.

        errors and short map a line number to its error code and to the payload bytes it lacks."""
        errors = errors or {}
        short = short or {}
        for line in range(flow.lines):
            if line in skip_lines:
                continue
            due = self.tb_time(flow.packet_time(frame, line * flow.K))
            self.line(flow, frame, line, due - lead_ns, err=errors.get(line, 0),
                      deadline=None if line in late else due, short=short.get(line, 0))

    def card_timeline(self, card):
        """Estimated start and end of every planned row on one card link."""
        info = self.cards[card]
        column = float(COLUMN_NS) / (1 + info["ppm"] * 1e-6)
        free = 0.0
        timeline = []
        for row in sorted(info["rows"], key=lambda r: r[0]):
            if row[6] >= 3:
                free = max(free, row[0]) + row[5] + 40 * column
                timeline.append((row, row[0], free))
                continue
            start = max(free, row[0])
            end = start + card_line_columns(row[5] - short_bytes(row)) * column
            timeline.append((row, start, end))
            free = end
        return timeline

    def clear_window(self, t_from, t_to, cards=range(4)):
        """Leaves out the lines that would cross the window [t_from, t_to] on their card link."""
        for card in cards:
            while True:
                hit = [row for row, start, end in self.card_timeline(card)
                       if row[6] < 3 and start < t_to and end > t_from]
                if not hit:
                    break
                self.cards[card]["rows"].remove(hit[0])

    def check_plan(self, margin_ns=3000):
        """Every line with a deadline must be through its card link with margin."""
        problems = []
        for card in range(4):
            for row, start, end in self.card_timeline(card):
                if row[6] < 3 and row[7] is not None and end + margin_ns > row[7]:
                    problems.append(f"card {card} frame {row[3]} line {row[4]} ends {end:.0f}, due {row[7]:.0f}")
        if problems:
            raise ValueError(f"{self.name}: lines too late for their turns: " + "; ".join(problems[:5]))

    def card_loss(self, card, at_tb, duration_ns, clock_stop=True):
        self.cards[card]["rows"].append([float(at_tb), 0, 0, 0, 0, int(duration_ns),
                                         3 if clock_stop else 4, None])

    def pause_at(self, start_tb, end_tb):
        self.pause += [(float(start_tb), 1), (float(end_tb), 0)]

    def reference_outage(self, source, start_tb, end_tb):
        self.timing += [(float(start_tb), source, 0), (float(end_tb), source, 1)]

    # COMMON STEPS
    def boot(self, at=10000.0):
        """Identity read and a clean access status once the core is out of reset."""
        self.read_reg("ID", at=at)
        self.write_reg("ACCESS_STATUS", 0xFF)

    def plan_commit(self, flows, margin_ns=8000):
        """Scheduling time for a commit staged from now: after the writes it needs, with margin."""
        writes = 0
        table = {f.index: f for f in flows}
        bank = self.banks[self.shadow]
        for index in range(32):
            fields = table[index].words() if index in table else {"CTRL": 0}
            writes += sum(bank.get(flow_address(index, k)) != v for k, v in fields.items())
        writes += len(self.receivers) + 2
        begin = max(self.spi_free, self.busy_until)
        return int(self.sched_time(begin + writes * SPI_TRANSFER_NS + margin_ns))

    def stop_all(self, stop_sched_ns, at=None):
        """Disables every flow with a commit at stop_sched_ns."""
        self.stage([], receivers=[], at=at)
        end = self.spi_free
        if self.tb_time(stop_sched_ns) < end + 5000:
            raise ValueError(f"{self.name}: stop commit staged too late")
        self.commit(stop_sched_ns)
        return end

    def read_counters(self, flows, at=None, names=("PACKETS", "BYTES_LO", "BYTES_HI", "LATE_SKIPS",
                                                    "MUTE_SKIPS", "MISSING", "STALE", "LINES"),
                      prefix="FLOW"):
        for flow in flows:
            index = flow if isinstance(flow, int) else flow.index
            for name in names:
                self.read_reg(f"{prefix}.{name}", index, at=at)
                at = None

    def reload_time(self, target_ns, bit="sched"):
        """Sets the time of day and resets the scheduler, so that it loads about target_ns."""
        # a reset must not meet a COMMIT record on its way to the core
        self.spi_free = max(self.spi_free, self.busy_until)
        value = int(target_ns - TIME_TO_LOAD_NS)
        self.write_reg("TIME_SET_HI", value >> 32)
        self.write_reg("TIME_SET_LO", value & 0xFFFFFFFF)
        landed = self.write_reg("TIME_CTRL", 1) + SPI_TRANSFER_NS - SPI_GAP_NS
        self.write_reg("RESET_CTRL", 1 << RESET_BITS[bit])
        release = landed + TIME_TO_LOAD_NS
        self.offset = Fraction(release) - Fraction(target_ns) / self.rate
        return release

    def board_pulse(self, at_tb, low_ns=BOARD_LOW_NS):
        """Pulses board_rst_n low in mid-run and returns the testbench time of its rise.

        Every domain restarts, the time base from zero, so the plan after it follows the
        new scheduling time. The host must place no transfer inside the pulse."""
        if self.spi_free > at_tb:
            raise ValueError(f"{self.name}: a transfer meets the board reset at {at_tb:.0f} ns")
        rise = float(at_tb) + low_ns
        self.board_reset += [(float(at_tb), 0), (rise, 1)]
        self.rate = Fraction(1)
        self.offset = Fraction(rise) + BOARD_RESTART_NS
        self.busy_until = 0.0
        self.spi_free = rise + 1000.0
        return rise

    # OUTPUT
    def save(self, run_dir):
        self.check_plan()
        run_dir = Path(run_dir)
        run_dir.mkdir(parents=True, exist_ok=True)
        for card, info in enumerate(self.cards):
            skew = info["skew"]
            (run_dir / f"card{card}.cfg").write_text(f"{info['ppm']} {skew[0]} {skew[1]} {skew[2]}\n")
            rows = sorted(info["rows"], key=lambda r: r[0])
            with open(run_dir / f"card{card}.plan", "w") as stream:
                for r in rows:
                    stream.write("%.1f %d %d %d %d %d %d" % tuple(r[:7])
                                 + (f" {short_bytes(r)}\n" if short_bytes(r) else "\n"))
            info["rows"] = rows
        with open(run_dir / "spi.plan", "w") as stream:
            for t, command, address, data, half, hold, _ in self.spi:
                stream.write(f"{t:.1f} {command:02x} {address:04x} {data:08x} {half:.1f} {hold:.1f}\n")
        with open(run_dir / "pause.plan", "w") as stream:
            for t, level in sorted(self.pause):
                stream.write(f"{t:.1f} {level}\n")
        (run_dir / "timing.cfg").write_text(f"{self.osc_ppm} {self.pps_period_ns} 1000\n")
        with open(run_dir / "timing.plan", "w") as stream:
            for t, source, level in sorted(self.timing):
                stream.write(f"{t:.1f} {source} {level}\n")
        with open(run_dir / "reset.plan", "w") as stream:
            for t, level in self.board_reset:
                stream.write(f"{t:.1f} {level}\n")
        (run_dir / "run.cfg").write_text(f"{self.duration_ns:.1f}\n")
        stimulus = {
            "name": self.name, "duration_ns": self.duration_ns, "osc_ppm": self.osc_ppm,
            "pps_period_ns": self.pps_period_ns, "cards": self.cards, "spi": self.spi,
            "pause": sorted(self.pause), "timing": sorted(self.timing),
            "board_reset": self.board_reset, "commits": self.commits, "checks": self.checks,
        }
        (run_dir / "stimulus.json").write_text(json.dumps(stimulus, indent=1, default=str))
        return run_dir


def ring_layout(flows):
    """Places each flow's ring in its card's partition, one after another."""
    used = [0, 0, 0, 0]
    for flow in flows:
        flow.ring_base = used[flow.card]
        used[flow.card] += flow.ring_words()
        if used[flow.card] > 6144:
            raise ValueError(f"card {flow.card} rings need {used[flow.card]} words")

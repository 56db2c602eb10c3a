from dataclasses import dataclass, field

from .arith import MASK32

# STEERING
NOMINAL = 128 << 32                       # slot increment, 32.32 ns
BAND = 109951162                          # 200 ppm of 128 ns in 2^-32 ns, rounded down
PPS_DELAY_NS = 25                         # 1PPS pin to the captured time of day, mean
DIVIDE_BITS = 39                          # u = e 2^39 / P, a phase error as an increment change
QUOTIENT_LIMIT = (1 << 40) - 1
TRIM_UNITS = 1 << 32

# STATES
OFF = 0
HOLD = 1
ACQUIRE = 2
LOCKED = 3
STATE_NAMES = {OFF: "off", HOLD: "hold", ACQUIRE: "acquire", LOCKED: "locked"}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, limit):
    return max(-limit, min(limit, value))


def shift_down(value, shift):
    """Arithmetic shift right, which rounds toward minus infinity."""
    return value >> shift


def scaled(error, period):
    """sign(error) floor(|error| 2^39 / period), limited to 40 bits of magnitude."""
    if period <= 0:
        raise ValueError("the 1PPS period must be positive")
    magnitude = min((abs(error) << DIVIDE_BITS) // period, QUOTIENT_LIMIT)
    return -magnitude if error < 0 else magnitude


@dataclass
class Settings:
    period: int = 1000000000              # PPS_PERIOD, ns
    kp: int = 1                           # SERVO_GAIN.kp, shift
    ki: int = 3                           # SERVO_GAIN.ki, shift
    average: int = 4                      # SERVO_GAIN.average, shift
    slew: int = 54975581                  # SERVO_SLEW, 100 ppm of 128 ns in 2^-32 ns
    lock_window: int = 100                # SERVO_LOCK.window, ns
    lock_count: int = 4                   # SERVO_LOCK.count, updates
    trim_limit: int = 32                  # SERVO_LOCK.trim, ns, at most 63

    def checked(self):
        if not 0 < self.period < 1 << 31:
            raise ValueError("PPS_PERIOD must be between 1 and 2^31 - 1 ns")
        if not 0 <= self.trim_limit < 64:
            raise ValueError("a trim limit must be below one slot")
        return self


@dataclass
class Update:
    """What the time base measured at one 1PPS edge."""
    pps_error: int = 0                    # captured time of day less the expected edge, ns, wrapped
    freq_error: int = 0                   # time of day over the 10 MHz edges of the interval, less 100 ns each
    freq_valid: bool = False              # the interval began at the previous update
    phase: int = 0                        # scheduling time behind the time of day since the anchor, 32.32 ns
    phase_valid: bool = False


@dataclass
class Record:
    increment: int
    trim: int


@dataclass
class Servo:
    """The steering servo of the time base, on whole numbers only."""
    settings: Settings = field(default_factory=Settings)
    state: int = HOLD
    integral: int = NOMINAL               # frequency part, 32.32 ns a slot
    increment: int = NOMINAL              # in use by the time of day
    average: int = NOMINAL
    average_valid: bool = False
    samples: int = 0                      # samples in the average, up to 2^a
    frequency_valid: bool = False
    far: bool = False                     # a return found the time of day beyond P/4
    origin_valid: bool = False
    good: int = 0
    last_error: int = 0
    last_trim: int = 0

    # EVENTS
    def reset(self, increment=NOMINAL, enabled=True):
        """Time domain reset, or the servo switched on with the increment in use."""
        self.state = HOLD if enabled else OFF
        self.integral = increment
        self.increment = increment
        self.average = increment
        self.average_valid = False
        self.samples = 0
        self.frequency_valid = False
        self.origin_valid = False
        self.far = False
        self.good = 0
        self.last_trim = 0

    def enable(self):
        self.reset(self.increment, enabled=True)

    def disable(self):
        self.state = OFF
        self.good = 0

    def manual(self, increment):
        """A STEER_INC_FRAC write with the servo off."""
        if self.state != OFF:
            return None
        self.increment = increment
        return Record(increment, 0)

    def holdover(self):
        """Either reference lost. Returns the record that moves both clocks to the average,
        or to the integral while there is no average yet."""
        if self.state in (OFF, HOLD):
            return None
        self.state = HOLD
        self.good = 0
        if self.average_valid:
            self.integral = self.average
        elif not self.frequency_valid:
            return None
        self.increment = self.integral
        return Record(self.increment, 0)

    def references_back(self):
        """Both references present again. A servo that found the time of day too far
        stays in holdover until the host sets the time."""
        if self.state == HOLD and not self.far:
            self.state = ACQUIRE

    def new_origin(self):
        """TIME_CTRL.set or set_at_pps moved the time of day, so the next edge is the origin."""
        self.origin_valid = False
        self.far = False
        if self.state == LOCKED:
            self.state = ACQUIRE
        self.good = 0

    # UPDATE AT A 1PPS EDGE
    def update(self, measured):
        """One update in ACQUIRE or LOCKED. Returns the record sent, or None."""
        s = self.settings
        if self.state not in (ACQUIRE, LOCKED):
            raise ValueError("updates happen only while both references are present")
        # An edge without an origin becomes the origin, so its error is zero.
        measured_phase = self.origin_valid
        error = measured.pps_error - PPS_DELAY_NS if measured_phase else 0
        self.last_error = error

        # A return that finds the time of day more than P/4 away does not steer, because
        # the error may be a whole period, and waits in holdover for the host to set the time.
        if measured_phase and abs(error) > s.period // 4:
            self.state = HOLD
            self.far = True
            self.good = 0
            return None

        # frequency against the 10 MHz
        sample = None
        if measured.freq_valid:
            sample = self.increment - scaled(measured.freq_error, s.period)
            sample = NOMINAL + clamp(sample - NOMINAL, BAND)
            if not self.frequency_valid:
                # The step's sample was taken at 128 ns, the worst of all, so it sets F only.
                self.integral = sample
                self.frequency_valid = True
            else:
                # The n-th sample weighs 2^-ceil(log2 n) until the weight reaches 2^-a.
                self.samples = min(self.samples + 1, 1 << s.average)
                weight = min((self.samples - 1).bit_length(), s.average)
                if self.average_valid:
                    self.average += shift_down(sample - self.average, weight)
                else:
                    self.average = sample
                    self.average_valid = True

        # phase against the 1PPS
        if self.frequency_valid:
            u = -scaled(error, s.period)
            proportional = shift_down(u, s.kp)
            if abs(proportional) <= s.slew >> 1:
                self.integral += shift_down(u, s.ki)
            elif sample is not None:
                self.integral += shift_down(sample - self.integral, s.ki)
            self.integral = NOMINAL + clamp(self.integral - NOMINAL, BAND)
            proportional = clamp(proportional, s.slew)
            self.increment = NOMINAL + clamp(self.integral + proportional - NOMINAL, BAND)

        self.origin_valid = self.frequency_valid

        # lock
        if measured_phase and abs(error) <= s.lock_window:
            self.good = min(self.good + 1, 15)
        else:
            self.good = 0
        self.state = LOCKED if self.good >= s.lock_count else ACQUIRE

        if not self.frequency_valid:
            return None
        trim = 0
        if measured.phase_valid:
            trim = clamp(measured.phase, s.trim_limit * TRIM_UNITS)
        self.last_trim = trim
        return Record(self.increment, trim)


def increment_pair(value):
    return value >> 32, value & MASK32


def replay(events, settings=None):
    """Runs a sequence of time base events and returns every record the servo sends.

    Each event is a dict with a kind: reset, enable, disable, manual (increment),
    hold, back, set, settings (a Settings) or update (an Update). A record is
    returned as (index of the event, Record).
    """
    servo = Servo(settings or Settings())
    sent = []
    for index, event in enumerate(events):
        kind = event["kind"]
        record = None
        if kind == "reset":
            servo.reset(enabled=event.get("enabled", True))
        elif kind == "enable":
            servo.enable()
        elif kind == "disable":
            servo.disable()
        elif kind == "manual":
            record = servo.manual(event["increment"])
        elif kind == "hold":
            record = servo.holdover()
        elif kind == "back":
            servo.references_back()
        elif kind == "set":
            servo.new_origin()
        elif kind == "settings":
            servo.settings = event["settings"].checked()
        elif kind == "update":
            record = servo.update(event["update"])
        else:
            raise ValueError(f"unknown time base event {kind}")
        if record is not None:
            sent.append((index, record))
    return servo, sent


# PROBE RECORDS
EVENT_KINDS = ("hold", "back", "set", "enable", "disable", "manual")


def parse_record(row):
    """One probe row, split on blanks, as (kind, time, fields) with numbers decoded."""
    kind, time = row[0], float(row[1])
    if kind == "time_reset":
        return kind, time, {"level": int(row[2])}
    if kind == "servo_event":
        if row[2] not in EVENT_KINDS:
            raise ValueError(f"unknown servo event {row[2]}")
        return kind, time, {"event": row[2], "sent": row[3] == "1", "increment": int(row[4], 16),
                            "trim": to_signed(int(row[5], 16), 40)}
    if kind == "servo":
        values = row[2:20]
        if len(values) != 18:
            raise ValueError(f"servo record with {len(values)} fields")
        (state, e, f, f_valid, m, m_valid, period, kp, ki, average, slew, window, count, trim_limit,
         sent, increment, trim, state_after) = values
        return kind, time, {
            "state": int(state), "state_after": int(state_after), "sent": sent == "1",
            "increment": int(increment, 16), "trim": to_signed(int(trim, 16), 40),
            "settings": Settings(int(period), int(kp), int(ki), int(average), int(slew), int(window),
                                 int(count), int(trim_limit)),
            "update": Update(int(e), int(f), f_valid == "1", to_signed(int(m, 16), 64), m_valid == "1")}
    raise ValueError(f"not a servo record: {kind}")


def follow(rows, servo=None):
    """Replays probe rows through a servo and yields (row, kind, time, fields, model record,
    servo before, servo after), the servos as copies. The caller compares the model's record
    with the one the design logged.
    """
    servo = servo or Servo()
    for row in rows:
        kind, time, fields = parse_record(row)
        before = Servo(**{k: getattr(servo, k) for k in servo.__dataclass_fields__})
        record = None
        if kind == "time_reset":
            if fields["level"] == 0:
                servo.reset()
        elif kind == "servo_event":
            event = fields["event"]
            if event == "manual":
                record = servo.manual(fields["increment"])
            elif event == "hold":
                record = servo.holdover()
            elif event == "back":
                servo.references_back()
            elif event == "set":
                servo.new_origin()
            elif event == "enable":
                servo.enable()
            else:
                servo.disable()
        else:
            servo.settings = fields["settings"].checked()
            record = servo.update(fields["update"])
        after = Servo(**{k: getattr(servo, k) for k in servo.__dataclass_fields__})
        yield row, kind, time, fields, record, before, after


def logged_record(kind, fields):
    if kind == "time_reset" or not fields["sent"]:
        return None
    return Record(fields["increment"], fields["trim"])

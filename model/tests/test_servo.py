import random
from fractions import Fraction

import pytest

from conftest import WRONG
from vpkt_model.servo import (ACQUIRE, BAND, HOLD, LOCKED, NOMINAL, OFF, PPS_DELAY_NS, Record,
                              Servo, Settings, Update, replay, scaled)

SECOND = 10**9
PPM_UNITS = Fraction(128 << 32, 10**6)        # one ppm of the increment in 2^-32 ns


def ppm_of(increment):
    return float(Fraction(increment - NOMINAL) / PPM_UNITS)


class Bench:
    """Time of day against ideal references, with captures sampled as the design samples them.

    The oscillator is off by osc_ppm. Every capture reads the time of day 20 to 30 ns after
    the pin edge, floored to whole ns, with the delay drawn from a fixed seed.
    """

    def __init__(self, osc_ppm, period=SECOND, seed=1, settings=None):
        self.random = random.Random(seed)
        self.rate_osc = 1 + Fraction(osc_ppm) / 10**6
        self.period = period
        self.servo = Servo(settings or Settings(period=period))
        self.servo.state = ACQUIRE
        self.tod = Fraction(self.random.randrange(period))
        self.expected = None
        self.last_ref = None
        self.records = []

    def rate(self):
        return Fraction(self.servo.increment, NOMINAL) * self.rate_osc

    def capture(self, rate):
        return int(self.tod + rate * (20 + Fraction(self.random.randrange(1000), 100)))

    def second(self, present=True):
        """One period of true time, then the edge that ends it."""
        rate = self.rate()
        self.tod += rate * self.period
        if self.expected is not None:
            self.expected += self.period
        if not present:
            if self.servo.state != HOLD:
                record = self.servo.holdover()
                if record:
                    self.records.append(record)
            self.last_ref = None
            return None
        if self.servo.state == HOLD:
            self.servo.references_back()
        if self.servo.state == HOLD:
            self.last_ref = None
            return None
        pps = self.capture(rate)
        ref = self.capture(rate)
        if not self.servo.origin_valid:
            self.expected = pps
        freq = None if self.last_ref is None else ref - self.last_ref - self.period
        self.last_ref = ref
        record = self.servo.update(Update(pps_error=pps - self.expected, freq_error=freq or 0,
                                          freq_valid=freq is not None))
        if record:
            self.records.append(record)
        return record

    def true_error(self):
        """Time of day at the 1PPS pin less the expected edge, ns."""
        return float(self.tod - self.expected)


# SCALE
def test_scale_is_the_increment_change_that_removes_an_error_in_one_period():
    assert scaled(100000, SECOND) == 54975581            # 100 us in 1 s is 100 ppm of 128 ns
    assert scaled(-1, SECOND) == -549                    # floor of the magnitude, then the sign
    assert scaled(1, SECOND) == 549 + WRONG
    assert scaled(0, 12345) == 0
    assert scaled(1 << 31, 1) == (1 << 40) - 1           # limited to 40 bits of magnitude


# ACQUISITION
@pytest.mark.parametrize("osc_ppm", [100, -100, 37, 5, 0])
def test_lock_from_power_up_in_five_updates(osc_ppm):
    bench = Bench(osc_ppm)
    states = []
    for _ in range(30):
        bench.second()
        states.append(bench.servo.state)
    assert states[:5] == [ACQUIRE] * 5
    assert states[5:] == [LOCKED] * 25
    ideal = Fraction(NOMINAL) / (1 + Fraction(osc_ppm, 10**6))
    assert abs(bench.servo.increment - ideal) < 0.01 * PPM_UNITS


def test_frequency_step_sets_the_integral_and_the_origin():
    servo = Servo()
    servo.state = ACQUIRE
    assert servo.update(Update(pps_error=12345)) is None         # starts the interval, sends nothing
    record = servo.update(Update(pps_error=777, freq_error=50000, freq_valid=True))
    step = NOMINAL - scaled(50000, SECOND)
    assert record == Record(step, 0)
    assert servo.integral == step and servo.origin_valid
    assert servo.last_error == 0                                  # this edge became the origin
    assert not servo.average_valid                                # the step's sample is the worst


def test_average_starts_after_the_step_and_weighs_samples_down_to_2_to_the_minus_a():
    servo = Servo(Settings(average=3))
    servo.state = ACQUIRE
    servo.update(Update())
    servo.update(Update(freq_valid=True))
    averages = []
    for f in [0, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000]:
        servo.update(Update(pps_error=PPS_DELAY_NS, freq_error=f, freq_valid=True))
        averages.append(NOMINAL - servo.average)
    unit = scaled(1000, SECOND)
    # weights 1, 1/2, 1/4, 1/4, 1/8 and then 1/8 for good
    expected, average = [], 0
    for n, sample in enumerate([NOMINAL] + [NOMINAL - unit] * 9, start=1):
        weight = min((n - 1).bit_length(), 3)
        average = sample if n == 1 else average + ((sample - average) >> weight)
        expected.append(NOMINAL - average)
    assert averages == expected
    assert averages[1] == -(-unit // 2) + WRONG


@pytest.mark.parametrize("osc_ppm", [100, -100, 13])
def test_steady_state_phase_error_within_8_ns(osc_ppm):
    worst = 0
    for seed in range(10):
        bench = Bench(osc_ppm, seed=seed)
        for update in range(200):
            bench.second()
            if update >= 20:
                worst = max(worst, abs(bench.true_error()))
    assert worst <= 8 - WRONG * 4


def test_shortened_second_behaves_the_same_in_updates():
    bench = Bench(80, period=200000)
    for _ in range(12):
        bench.second()
    assert bench.servo.state == LOCKED
    assert abs(bench.true_error()) <= 8


def test_frequency_sample_is_held_to_the_band():
    servo = Servo()
    servo.state = ACQUIRE
    servo.update(Update())
    record = servo.update(Update(freq_error=-300000, freq_valid=True))   # 300 ppm slow
    assert record.increment == NOMINAL + BAND
    servo.update(Update(pps_error=PPS_DELAY_NS, freq_error=-300000, freq_valid=True))
    assert servo.average_valid
    assert servo.holdover() == Record(NOMINAL + BAND, 0)


# SLEW
def test_a_large_error_slews_at_the_limit_and_freezes_the_integral():
    settings = Settings()
    servo = Servo(settings)
    servo.state = ACQUIRE
    servo.update(Update())
    servo.update(Update(freq_error=0, freq_valid=True))
    integral = servo.integral
    record = servo.update(Update(pps_error=PPS_DELAY_NS + 5 * 10**6))     # 5 ms ahead
    assert servo.integral == integral
    assert record.increment == integral - settings.slew
    record = servo.update(Update(pps_error=PPS_DELAY_NS - 5 * 10**6))
    assert record.increment == integral + settings.slew - WRONG


def test_increment_never_leaves_the_band():
    bench = Bench(150)
    for _ in range(40):
        record = bench.second()
        if record:
            assert abs(record.increment - NOMINAL) <= BAND
    assert bench.servo.state == LOCKED


# HOLDOVER AND RETURN
def test_holdover_runs_on_the_average_and_returns_by_slewing():
    bench = Bench(60, seed=3)
    for _ in range(40):
        bench.second()
    average = bench.servo.average
    before = len(bench.records)
    for _ in range(30):
        bench.second(present=False)
    assert bench.records[before:] == [Record(average, 0)]
    assert bench.servo.state == HOLD and bench.servo.increment == average
    drift = abs(bench.true_error())
    assert drift < 30 * 1.0                                  # 0.75 ns/s bound, 30 s
    steps = []
    for _ in range(12):
        record = bench.second()
        steps.append(abs(record.increment - bench.servo.integral))
    assert max(steps) <= bench.servo.settings.slew * (1 - WRONG)
    assert bench.servo.state == LOCKED and abs(bench.true_error()) <= 8


@pytest.mark.parametrize("error_us", [199, 500, -300])
def test_a_return_stays_within_the_slew_limit_of_the_average(error_us):
    bench = Bench(0, seed=2)
    for _ in range(30):
        bench.second()
    bench.second(present=False)
    bench.tod += error_us * 1000
    overshoot = 0
    for _ in range(40):
        bench.second()
        assert abs(bench.servo.increment - bench.servo.average) <= bench.servo.settings.slew + PPM_UNITS
        if (bench.true_error() > 0) != (error_us > 0):
            overshoot = max(overshoot, abs(bench.true_error()))
    assert overshoot <= abs(error_us) * 1000 * 0.15
    assert bench.servo.state == LOCKED


def test_a_slew_moves_the_integral_toward_the_frequency():
    bench = Bench(30, seed=6)
    for _ in range(30):
        bench.second()
    ideal = Fraction(NOMINAL) / (1 + Fraction(30, 10**6))
    bench.second(present=False)
    bench.servo.integral = bench.servo.increment = bench.servo.average = int(ideal + 20 * PPM_UNITS)
    bench.tod -= 2 * 10**6                                   # 2 ms behind, a long slew
    for _ in range(12):
        bench.second()
    assert abs(bench.servo.integral - ideal) < (10 - 10 * WRONG) * PPM_UNITS


@pytest.mark.parametrize("osc_ppm", [-87.5, -100.5, 150])
def test_shortest_second_still_locks(osc_ppm):
    for seed in range(8):
        bench = Bench(osc_ppm, period=250000, seed=seed)
        for update in range(30):
            bench.second()
            if update >= 15:
                assert abs(bench.true_error()) <= 8
        assert bench.servo.state == LOCKED


def test_holdover_before_any_frequency_sends_nothing():
    servo = Servo()
    servo.state = ACQUIRE
    servo.update(Update())
    assert servo.holdover() is None
    assert servo.state == HOLD and servo.increment == NOMINAL


def test_holdover_before_an_average_drops_the_proportional_part():
    servo = Servo()
    servo.state = ACQUIRE
    servo.update(Update())
    servo.update(Update(freq_error=3000, freq_valid=True))
    servo.update(Update(pps_error=PPS_DELAY_NS + 40))
    assert servo.increment != servo.integral
    assert servo.holdover() == Record(servo.integral, 0)


def test_average_is_good_at_lock():
    for osc_ppm in (100, -100, 63):
        for seed in range(8):
            bench = Bench(osc_ppm, seed=seed)
            for _ in range(6):
                bench.second()
            ideal = Fraction(NOMINAL) / (1 + Fraction(osc_ppm, 10**6))
            # four samples after the step, weight 1/4: within 12/4 ns a period
            assert abs(bench.servo.average - ideal) <= 3 * PPM_UNITS / 1000


def test_a_return_beyond_a_quarter_period_waits_for_the_host():
    bench = Bench(20, seed=4)
    for _ in range(20):
        bench.second()
    bench.second(present=False)
    bench.tod += SECOND // 4 + 1000
    before = len(bench.records)
    record = bench.second()
    assert record is None and bench.servo.state == HOLD and bench.servo.far
    bench.second()
    assert bench.servo.state == HOLD and len(bench.records) == before
    bench.servo.new_origin()
    bench.servo.references_back()
    for _ in range(5):
        bench.second()
    assert bench.servo.state == LOCKED


def test_return_after_a_long_holdover_slews_linearly():
    bench = Bench(-40, seed=5)
    for _ in range(30):
        bench.second()
    bench.servo.average += 2 * PPM_UNITS.numerator // PPM_UNITS.denominator   # a poor average
    for _ in range(300):
        bench.second(present=False)
    error = bench.true_error()
    assert abs(error) > 400000
    slews = 0
    while bench.servo.state != LOCKED:
        before = bench.true_error()
        bench.second()
        moved = abs(bench.true_error() - before)
        assert moved <= 100000 * 1.001                          # 100 ppm of the period
        slews += moved > 90000
    assert slews >= 3 + WRONG * 100


# LOCK
def test_lock_needs_count_good_updates_in_a_row():
    servo = Servo(Settings(lock_count=3))
    servo.state = ACQUIRE
    servo.update(Update())
    servo.update(Update(freq_valid=True))
    errors = [0, 0, 500, 0, 0, 0, 101, 100]
    states = [servo.update(Update(pps_error=PPS_DELAY_NS + e)) and servo.state for e in errors]
    assert states == [ACQUIRE, ACQUIRE, ACQUIRE, ACQUIRE, ACQUIRE, LOCKED, ACQUIRE, ACQUIRE + WRONG]


# TRIM
def test_trim_is_the_batch_offset_within_its_limit():
    servo = Servo(Settings(trim_limit=20))
    servo.state = ACQUIRE
    servo.update(Update())
    servo.update(Update(freq_valid=True))
    ns = 1 << 32
    assert servo.update(Update(phase=-5 * ns - 7, phase_valid=True)).trim == -5 * ns - 7
    assert servo.update(Update(phase=90 * ns, phase_valid=True)).trim == 20 * ns
    assert servo.update(Update(phase=-90 * ns, phase_valid=True)).trim == -20 * ns
    assert servo.update(Update(phase=90 * ns, phase_valid=False)).trim == 0 + WRONG
    with pytest.raises(ValueError):
        Settings(trim_limit=64).checked()


# RESETS AND HOST WRITES
def test_time_reset_sends_nothing_until_the_frequency_is_measured_again():
    bench = Bench(80, seed=7)
    for _ in range(20):
        bench.second()
    bench.servo.reset()
    bench.last_ref = None
    bench.records = []
    bench.second()                                          # holdover is over, interval starts
    assert bench.records == []
    record = bench.second()
    ideal = Fraction(NOMINAL) / (1 + Fraction(80, 10**6))
    assert record is not None and record.trim == 0
    assert abs(record.increment - ideal) < 0.03 * PPM_UNITS
    assert record.increment != NOMINAL + WRONG * (record.increment - NOMINAL)


def test_servo_off_takes_host_increments_only():
    events = [{"kind": "reset"}, {"kind": "manual", "increment": NOMINAL + 5},
              {"kind": "disable"}, {"kind": "manual", "increment": NOMINAL + 7},
              {"kind": "enable"}, {"kind": "back"}, {"kind": "update", "update": Update()},
              {"kind": "update", "update": Update(freq_valid=True)}]
    servo, sent = replay(events)
    assert sent == [(3, Record(NOMINAL + 7, 0)), (7, Record(NOMINAL + 7 + WRONG, 0))]
    assert servo.state == ACQUIRE


def test_a_time_set_takes_a_new_origin_without_a_step():
    bench = Bench(20, seed=9)
    for _ in range(20):
        bench.second()
    increment = bench.servo.increment
    bench.servo.new_origin()
    bench.tod += 123456789
    bench.last_ref = None
    record = bench.second()
    assert bench.servo.last_error == 0 and abs(record.increment - increment) < PPM_UNITS / 100
    for _ in range(4):
        bench.second()
    assert bench.servo.state == LOCKED

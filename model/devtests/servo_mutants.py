import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODEL = ROOT / "model"

# (text in servo.py, replacement, test expected to fail)
MUTANTS = [
    ("            if abs(proportional) <= s.slew >> 1:", "            if abs(proportional) <= s.slew:",
     "test_a_return_stays_within_the_slew_limit_of_the_average"),
    ("            proportional = clamp(proportional, s.slew)", "            proportional = proportional",
     "test_a_large_error_slews_at_the_limit_and_freezes_the_integral"),
    ("            elif sample is not None:\n                self.integral += shift_down(sample - self.integral, s.ki)\n",
     "", "test_a_slew_moves_the_integral_toward_the_frequency"),
    ("        error = measured.pps_error - PPS_DELAY_NS if measured_phase else 0",
     "        error = measured.pps_error if measured_phase else 0", "test_steady_state_phase_error_within_8_ns"),
    ("                weight = min((self.samples - 1).bit_length(), s.average)",
     "                weight = s.average", "test_average_starts_after_the_step_and_weighs_samples_down_to_2_to_the_minus_a"),
    ("                self.integral = sample\n                self.frequency_valid = True\n",
     "                self.integral = sample\n                self.frequency_valid = True\n"
     "                self.average = sample\n                self.average_valid = True\n",
     "test_frequency_step_sets_the_integral_and_the_origin"),
    ("        self.origin_valid = self.frequency_valid", "        self.origin_valid = False",
     "test_lock_from_power_up_in_five_updates"),
    ("        if self.average_valid:\n            self.integral = self.average\n", "        if False:\n            pass\n",
     "test_holdover_runs_on_the_average_and_returns_by_slewing"),
    ("            trim = clamp(measured.phase, s.trim_limit * TRIM_UNITS)", "            trim = measured.phase",
     "test_trim_is_the_batch_offset_within_its_limit"),
    ("            sample = NOMINAL + clamp(sample - NOMINAL, BAND)", "            sample = sample",
     "test_frequency_sample_is_held_to_the_band"),
    ("        if measured_phase and abs(error) <= s.lock_window:", "        if abs(error) <= s.lock_window:",
     "test_lock_from_power_up_in_five_updates"),
    ("    magnitude = min((abs(error) << DIVIDE_BITS) // period, QUOTIENT_LIMIT)",
     "    magnitude = min(-(-(abs(error) << DIVIDE_BITS) // period), QUOTIENT_LIMIT)",
     "test_scale_is_the_increment_change_that_removes_an_error_in_one_period"),
    ("        if self.state != OFF:\n            return None\n        self.increment = increment",
     "        self.increment = increment", "test_servo_off_takes_host_increments_only"),
    ("        if measured_phase and abs(error) > s.period // 4:", "        if False:",
     "test_a_return_beyond_a_quarter_period_waits_for_the_host"),
    ("        elif not self.frequency_valid:\n            return None\n", "        else:\n            return None\n",
     "test_holdover_before_an_average_drops_the_proportional_part"),
]


def main():
    escaped = 0
    for number, (text, replacement, expected) in enumerate(MUTANTS):
        with tempfile.TemporaryDirectory() as directory:
            workspace = Path(directory) / "model"
            shutil.copytree(MODEL, workspace, ignore=shutil.ignore_patterns("__pycache__"))
            path = workspace / "vpkt_model" / "servo.py"
            source = path.read_text()
            if source.count(text) != 1:
                print(f"mutant {number}: text not found")
                escaped += 1
                continue
            path.write_text(source.replace(text, replacement))
            done = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                                   str(workspace / "tests" / "test_servo.py")],
                                  capture_output=True, text=True, cwd=directory)
            caught = done.returncode != 0 and f"::{expected}" in done.stdout
            escaped += not caught
            print(f"mutant {number} ({expected}): {'caught' if caught else 'ESCAPED'}")
    print("servo mutants:", "FAIL" if escaped else "pass", f"({escaped} escaped of {len(MUTANTS)})")
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())

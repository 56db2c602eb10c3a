#!/usr/bin/env python3
"""Runs scheduler unit cases on a copy of the RTL with one fault of the trim planted.

usage: plant_trim.py [--top scheduler] [--plant NAME] [--expect-fail] [case ...]
       plant_trim.py --list
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plant_limiter  # noqa: E402

TIME = "sched/vpkt_sched_time.v"

plant_limiter.FAULTS.clear()
plant_limiter.FAULTS.update({
    # the trim subtracted
    "trim_sign": [
        [(TIME, "wire [64:0] step_new = {1'b0, inc_data} + {{25{trim_data[39]}}, trim_data};",
          "wire [64:0] step_new = {1'b0, inc_data} - {{25{trim_data[39]}}, trim_data};")],
    ],
    # the trim taken unsigned
    "trim_unsigned": [
        [(TIME, "wire [64:0] step_new = {1'b0, inc_data} + {{25{trim_data[39]}}, trim_data};",
          "wire [64:0] step_new = {1'b0, inc_data} + {25'd0, trim_data};")],
    ],
    # the record switches in one step early, into slot m - 1
    "trim_early": [
        [(TIME, "switch_soon <= slot[7:0] == 8'hfe;", "switch_soon <= slot[7:0] == 8'hfd;")],
    ],
    # the record switches in one step late, into slot m + 1
    "trim_late": [
        [(TIME, "switch_soon <= slot[7:0] == 8'hfe;", "switch_soon <= slot[7:0] == 8'hff;")],
    ],
    # the trim stays in the step, so it is added again at every multiple of 256
    "trim_kept": [
        [(TIME, "            end else if (at_phase[0] && inc_switch) begin\n"
                "                step_pending <= {1'b0, inc_pending};\n",
          "            end else if (1'b0) begin\n")],
    ],
    # a record seen at phase 11 of slot m - 2 waits for the next multiple of 256
    "trim_last_phase": [
        [(TIME, "{1'b0, inc_chosen} : inc_valid ? step_new : step_pending;",
          "{1'b0, inc_chosen} : step_pending;")],
    ],
    # the trim read from the port when the step is chosen, not with its record
    "trim_port": [
        [(TIME, "                step_pending <= step_new;\n",
          "                step_pending <= {1'b0, inc_data};\n"),
         (TIME, "{1'b0, inc_chosen} : inc_valid ? step_new : step_pending;",
          "{1'b0, inc_chosen} : inc_valid ? step_new : step_pending + {{25{trim_data[39]}}, trim_data};")],
    ],
})

if __name__ == "__main__":
    sys.exit(plant_limiter.main(sys.argv[1:]))

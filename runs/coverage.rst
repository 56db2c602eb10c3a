Line coverage of the RTL
========================

The release checks ask that the top-level testbench cover 90% of the RTL's lines. We measure it with Verilator's line coverage on the same testbench, scenarios and checker as ``make ci``, ``make long`` and ``make full``. ``make coverage`` builds a second testbench binary with ``--coverage-line``, runs every scenario of the three sets on it (six at a time), requires each to pass the checker, merges the coverage files with ``verilator_coverage --write`` and prints a table of lines, covered lines and percentage for every file under ``rtl/``. It fails when a scenario fails, when a coverage file is missing, stale or unparsed, or when the total is under 90% (``COVERAGE_MIN``). ``COVERAGE_SET=ci`` (or ``long``, ``full``, ``cov``, or scenario names) runs a subset for quick work. The whole set takes more than an hour, because the full-load scenario alone ran 51 and 60 minutes with coverage counters on this loaded machine, against 40 without. ``scripts/run_top.py --coverage`` is the single run of the same thing: it builds the coverage binary in its own folder (``obj_top_cov``) and keeps each run's ``coverage.dat`` in its run folder.

How a line is counted
---------------------

- Only the RTL under ``rtl/`` is counted, the generated decoders in ``rtl/gen`` included. The clocking skeleton (``rtl/top/skeleton.v``), the primitive models and the testbench are left out.
- A line counts when ``verilator_coverage --annotate`` places at least one coverage point on it. Verilator puts line and branch points on statements and on the arms of ``if``, ``case`` and ``?:``, but none on continuous assignments, declarations or instances.
- Before annotating, the points of every instance of a module are summed, whatever its parameters. A line is then covered when some instance ran it. Verilator keeps a separate copy of every point for each parameter set, so without this a loop that runs no turn at one parameter value (the third stage of ``cdc_bit_sync`` at ``STAGES`` 2) could never be covered.
- A line is covered when every point on it has a count of at least 1 (``--annotate-min 1``). A partly covered line, marked ``~`` in the annotation, counts as uncovered, so an ``if`` whose ``else`` never ran is not covered even though its condition was evaluated.

Summing across parameter sets moved the total of the first pass (without the full-load run) from 95.06% to 95.70%. Five files have no point at all. ``vpkt_frag_store``, ``vpkt_scheduler`` and ``egress_io`` are built only of instances and assignments, ``vpkt_regs_map.vh`` holds only constants, and every line of ``vpkt_crc32_update`` that carried a point lies in its exclusion. They are listed in the table and take no part in the total.

Result
------

The figures below are from ``make coverage`` on the RTL of 8e1d876 with the two exclusion pragmas described under Before and after. All 31 scenarios passed the checker on the coverage build (the full-load run in 3,617 s) and their 31 coverage files were merged. The total is 97.34%, 5,131 of 5,271 lines. Every file is at or above 90% except ``ctrl/vpkt_reg_bridge.v`` at 82.6%.

::

    PASS full (3617 s) decisions=18434 decision_slot_offset={'COMMIT': 0, 'SEND': 0}
         link_sync_lag_columns=(1.76, 1.76) packets=18432 counters=96 worst_lateness_ns=1217
    | total | 5271 | 5131 | 97.34 |
    merged 31 of 31 coverage files
    coverage passed

===========================  =========  =======  =====
File                         Lines      Covered  %
===========================  =========  =======  =====
cdc/cdc_bit_sync.v           9          9        100.0
cdc/cdc_fifo.v               49         49       100.0
cdc/cdc_handshake.v          20         20       100.0
cdc/cdc_item_count.v         41         41       100.0
cdc/cdc_reset_sync.v         4          4        100.0
core/vpkt_builder.v          355        354      99.7
core/vpkt_core.v             155        155      100.0
core/vpkt_core_table.v       175        175      100.0
core/vpkt_crc32_update.v     no points
core/vpkt_frag_store.v       no points
core/vpkt_head.v             90         85       94.4
core/vpkt_link.v             61         55       90.2
core/vpkt_lut_fifo.v         15         15       100.0
core/vpkt_reset_copy.v       10         10       100.0
core/vpkt_rings.v            211        211      100.0
core/vpkt_store_block.v      5          5        100.0
core/vpkt_store_partition.v  17         17       100.0
core/vpkt_table_block.v      8          8        100.0
core/vpkt_times.v            10         10       100.0
core/vpkt_unpacker.v         330        316      95.8
ctrl/vpkt_ctrl.v             27         27       100.0
ctrl/vpkt_monitors.v         250        249      99.6
ctrl/vpkt_reg_bridge.v       46         38       82.6
ctrl/vpkt_servo.v            333        303      91.0
ctrl/vpkt_servo_sampler.v    7          7        100.0
ctrl/vpkt_spi.v              97         90       92.8
ctrl/vpkt_stat_sync.v        17         17       100.0
ctrl/vpkt_time_base.v        248        240      96.8
egress/vpkt_egress_tx.v      216        212      98.1
egress/vpkt_enc_8b10b.v      68         65       95.6
gen/vpkt_regs_core.v         237        236      99.6
gen/vpkt_regs_map.vh         no points
gen/vpkt_regs_sched.v        112        106      94.6
gen/vpkt_regs_time.v         157        151      96.2
ingress/vpkt_card_rx.v       67         67       100.0
ingress/vpkt_dec8b10b.v      134        134      100.0
ingress/vpkt_rx_deskew.v     111        105      94.6
ingress/vpkt_rx_lane.v       83         83       100.0
ingress/vpkt_rx_parser.v     156        148      94.9
ingress/vpkt_rx_train.v      136        136      100.0
sched/vpkt_sched_advance.v   339        322      95.0
sched/vpkt_sched_core.v      9          9        100.0
sched/vpkt_sched_due.v       109        103      94.5
sched/vpkt_sched_limiter.v   144        144      100.0
sched/vpkt_sched_link.v      79         77       97.5
sched/vpkt_sched_pick.v      3          3        100.0
sched/vpkt_sched_records.v   50         50       100.0
sched/vpkt_sched_search.v    26         26       100.0
sched/vpkt_sched_tables.v    214        213      99.5
sched/vpkt_sched_time.v      103        103      100.0
sched/vpkt_sched_wheel.v     68         68       100.0
sched/vpkt_scheduler.v       no points
top/card_io.v                14         14       100.0
top/clocks.v                 14         14       100.0
top/egress_io.v              no points
top/resets.v                 27         27       100.0
top/vpkt_top.v               5          5        100.0
total                        5,271      5,131    97.34
===========================  =========  =======  =====

The ``cov_regs`` run in this merge is a second run of it on the same binary, made after the ring in the third store bank was added to it. The first run of the older version in the same target also passed. Without the full-load run the total is the same 97.34%, so the full-load frame reaches no line that the shorter scenarios miss.

Before and after
----------------

The first pass ran the 30 scenarios of the CI, long and full-load sets on the RTL of 8e1d876 as it was. Three changes followed.

- Two pairs of functions run only at elaboration, where they compute the ``localparam`` tap masks of the CRC trees, so no simulation can count them. They are excluded with ``verilator coverage_off`` and ``coverage_on`` pragmas, each with its reason on the line after it (``vpkt_crc32_update``, 17 lines, and ``vpkt_rx_parser``, 14 lines). No logic changed.
- A new scenario, ``cov_regs``, reaches the register paths that no scenario used. It is short (about 40 s) and joins the CI set.
- Points are summed across parameter sets, as above.

==============================  ==============================================  ======================
Figure                          Before                                          After
==============================  ==============================================  ======================
scenarios                       30                                              31 (``cov_regs``)
lines counted                   5,302                                           5,271
lines covered                   5,075                                           5,131
total                           95.72%                                          97.34%
files below 90%                 ``vpkt_crc32_update`` 0.0, ``vpkt_spi`` 78.4,   ``vpkt_reg_bridge`` 82.6
                                ``vpkt_reg_bridge`` 82.6, ``vpkt_regs_time``
                                83.4, ``vpkt_rx_parser`` 87.1
==============================  ==============================================  ======================

Both columns sum points across parameter sets. In the first pass no scenario read the third bank of any store partition (``vpkt_store_partition`` line 72), the full-load run included. ``cov_regs`` now places a ring there.

The ``cov_regs`` scenario
-------------------------

``cov_regs`` raises the board reset again 40 ns after releasing it, before the final release at 200 ns, so that registers cleared only by the board reset see a rising edge. (At time zero the reset is already high and Verilator sees no edge.) It then does the following, with every read that has a stated value checked by the checker's register expectations (43 in all):

- reads the reset value of every writable register with a stated reset (VERSION, IRQ_ENABLE, RESET_HOLD, TAU_MIN, STEER_INC_NS and _FRAC, SERVO_CTRL, SERVO_GAIN, SERVO_SLEW, SERVO_LOCK, PPS_PERIOD) and TIME_HI, PPS_TIME_HI and SCHED_TIME_HI as zero in the first second, then reads every other read-only register once,
- writes SERVO_GAIN, SERVO_SLEW, SERVO_LOCK, IRQ_ENABLE and SCRATCH with a changed value, reads each back and restores it, and writes RESET_HOLD below 16 and reads back the written value,
- reads or writes four unmapped addresses (one in each of the core, scheduler and time ranges and one past them), each read returning 0xFFFFFFFF, with the bad-address flag in the status byte of the next two transfers and in ACCESS_STATUS until it is cleared,
- runs two flows with a CRC error, one of them with its ring in the third bank of its card's partition (words 4,096 and up), which no other scenario's rings reach, and reads a flow table word as zero,
- writes a flow counter, which must be ignored, so the counter reads after it still match the model,
- clears one flow's counters, then all flows, then the card counters with MON_CLEAR, reading each cleared counter as zero and the uncleared flow as the model has it. The final egress reads then count from the card clear.

Uncovered lines
---------------

Every file but one is at or above 90%. The uncovered lines fall into the groups below, with their file and line numbers on the RTL named above. ``make coverage`` writes the current list to ``build/coverage/uncovered.txt``, and the annotated sources to ``build/coverage/annotated``.

Below 90%, ``vpkt_reg_bridge`` (38 of 46, 8 lines):

- Lines 124 to 131, the bridge's answer when the far domain's link goes down while an access waits for its answer. The access crosses and is answered in about 100 ns. The only reset the testbench can start in a far domain is a RESET_CTRL write on the same SPI port, whose domain reset rises about 220 ns after the write lands, and the next transfer's read launches 1,160 ns after it at the earliest (a 200 ns gap and 24 edges at 25 MHz). A far domain's PLL losing lock would reach it, but the PLL models keep lock after start-up. Not reachable from the testbench.
- Line 123, in part: the error arm of a far decoder's answer. The far decoders never answer with an error, as the next group explains. Unreachable.

Unreachable by construction (20 lines):

- The refusal arms of the scheduler and time decoders (``vpkt_regs_sched`` 185 to 190, ``vpkt_regs_time`` 293 to 298). The core decoder knows the whole map and refuses every unmapped address itself, and it forwards a far address only when that address is in the far decoder's map. The far decoders' in-reset guard is the constant 0. The generator writes the same arm into every decoder, so it stays, and a pragma in a generated file would be lost at the next generation.
- The ``default`` arms of state machines whose state register is only ever loaded with named states (``vpkt_builder`` 271, ``vpkt_head`` 204, ``vpkt_unpacker`` 554, ``vpkt_servo`` 530 and 531, ``vpkt_sched_advance`` 506 and 507, ``vpkt_sched_tables`` 279).

Reachable only with stimulus that the testbench models do not give (13 lines):

- SPI read timeout and dropped requests (``vpkt_spi`` 117, 126, 127 and 206 to 208). The Interface document (Concurrent requests) gives their cause as a register access while the core PLL is unlocked. The PLL model keeps lock after start-up, and at 25 MHz every bridged read is answered within the turnaround byte. An access in the start-up lock window would reach them, but the checker counts its in-reset flag as an error because no RESET_CTRL write came before it.
- A transfer longer than 64 SCLK edges (``vpkt_spi`` 52). The host model always sends exactly 64.
- A card line longer than the length in its own header (``vpkt_rx_parser`` 340 and 341). The card model always sends a consistent header.
- The servo's 200 ppm band limit (``vpkt_servo`` 78 to 81). The steering scenarios run the oscillator at the ends of the required range, 100 ppm.

Reachable and not yet covered, each a candidate for a further scenario (26 lines):

- TIME_CTRL.set_at_pps (``vpkt_time_base`` 265, 276 to 279, 287 and 288). It needs a 1PPS edge inside the run, so it belongs in a steering scenario with the shortened second.
- The servo switched off and on with SERVO_CTRL.enable (``vpkt_servo`` 261 to 274, 292 to 295, 315), also in a steering scenario.

Not analysed in this round (73 lines):

- ``vpkt_servo`` 474 and 519 to 522 (slew and trim limits), ``vpkt_time_base`` 567 (a relative time that does not fit 48 bits),
- ``vpkt_unpacker`` 457, 464, 470, 572, 573, 585 to 589 and 758 to 760 (look-up waits, a flow not found, and card loss inside a line as the unpacker sees it, which the ``cardloss`` runs do not reach), ``vpkt_head`` 178, 179, 184 and 185, ``vpkt_link`` 164 to 177 (the spare register of a registered hop under back-pressure),
- ``vpkt_rx_parser`` 251, 290, 291, 379, 398 and 399 (a frame stop before the header is done, columns while the card is not live, a word meeting a full FIFO), ``vpkt_rx_deskew`` 162 to 171 (a search drop on lanes 1 and 2),
- ``vpkt_egress_tx`` 411, 426, 427 and 514 (a packet cut with /E/), ``vpkt_enc_8b10b`` 102, 103 and 107 (control arms of three 3b/4b codes),
- ``vpkt_monitors`` 202 (a 12-bit batch count that saturates), ``vpkt_regs_core`` 408 in part (a monitor read answered during a core reset),
- ``vpkt_sched_advance`` 311, 312, 462 to 464, 478 to 482, 493 and 536 to 540 (the engine's parameter wait and refile pick), ``vpkt_sched_due`` 166, 167 and 264 to 267, ``vpkt_sched_link`` 174 and 175 (the link sync wait count).

Unit testbenches
----------------

The unit testbenches that run in Verilator were built again with ``--coverage-line`` and run with the arguments of their own run scripts (``scripts/coverage.py --units``, no minimum). Their merged figure is 97.96%, 4,038 of 4,122 lines, over the files that these testbenches contain. All 36 runs passed: the control block and time base testbenches, the I/O shell, the 22 card receiver runs of the ingress script and the 11 core scenarios.

=======  =======================================  =====  =======  =====
Folder   Measured by                              Lines  Covered  %
=======  =======================================  =====  =======  =====
cdc      control block, card receiver, time base  123    123      100.0
core     core                                     1,442  1,429    99.1
ctrl     control block, time base                 1,025  996      97.2
egress   control block                            284    276      97.2
gen      control block                            506    474      93.7
ingress  card receiver                            687    685      99.7
top      control block (resets), I/O shell        55     55       100.0
total                                             4,122  4,038    97.96
=======  =======================================  =====  =======  =====

Not measured:

- the scheduler's unit testbenches, which ``tb/unit/sched/run.py`` builds and runs in Icarus only, so every ``rtl/sched`` file has no unit figure,
- the CDC FIFO and handshake testbenches and the egress transmitter's testbench, which run in Icarus. Built in Verilator, the FIFO testbench times out and the transmitter's reports 21 errors, so we take their timing to rely on Icarus's event order. The handshake testbench was not tried. The CDC and egress figures above come from the control block's and the card receiver's testbenches, which contain those modules,
- the store and table block checks of the core, which simulate synthesized netlists in Icarus.

Checks seen to fail
-------------------

Each way the target can fail was run once:

=======================================================  =======================================================================================================
Input                                                    Outcome
=======================================================  =======================================================================================================
``--minimum 99``, first pass with ``cov_regs``, no full  ``FAIL line coverage 96.76% is under 99%``, exit 1
one run's ``coverage.dat`` removed                       ``FAIL errors: no coverage file at .../runs/errors/coverage.dat``
a line of one ``coverage.dat`` overwritten               ``FAIL .../runs/errors/coverage.dat:5: unparsed line``
coverage files older than an edited RTL file             ``FAIL basic: .../coverage.dat is older than rtl/ingress/vpkt_rx_parser.v``
an unknown scenario name                                 ``FAIL scenario nosuch did not pass (run_top.py exit 1 ...)``
``cov_regs`` expecting RESET_HOLD 16 after writing 4     ``RESET_HOLD below 16 as written reads 0x4 under mask 0xffffffff, expected 0x10``, and the target fails
=======================================================  =======================================================================================================

What was not run
----------------

- The figure is for the RTL named above. Other RTL changes move line numbers and counts, so the figure must be taken again on the final RTL with ``make coverage``.
- Toggle, expression and FSM coverage were not measured.
- The testbench has no four-state run, so lines reached only through unknown values are not seen.

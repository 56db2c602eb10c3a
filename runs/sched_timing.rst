Scheduler timing, out of context
================================

We placed and routed ``vpkt_scheduler`` alone to close the slot loop before the top level exists. Synthesis was ``synth_ecp5 -nowidelut`` with Yosys 0.69, and place and route ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`` (nextpnr 0.11.1) with both clocks constrained at 125 MHz, a third above the scheduler's 93.75 MHz. The commands are those of ``scripts/ooc.sh``, run on seeds 1 to 3 side by side. Every round below was checked by the unit testbench before it was placed.

The first netlist did not fit at all. Yosys cannot map a 1,024-word memory with two write ports to block RAM, so the wheel came out as 32,768 flip-flops and 91,000 LUTs. The wheel now has one write port (filings and clears) and one read port.

Rounds
------

Each round fixed the worst path of the round before at its cause. The figures are the routed Fmax of the scheduler clock.

=====  ========================================================================  ==================
Round  Worst path and the change that followed                                   Fmax, seeds 1-3
=====  ========================================================================  ==================
1      send search with two tree levels a cycle (12.6 ns): one level a cycle,     79.1
       slot replanned, picks at phases 9 and 10
2      filing: 57-bit bucket step, zero test, class, then every flow's state      80.3, 77.3, 82.3
       (12.5 ns): classified by three compares with per-slot thresholds
3      restart mask reduced into the scan and engine controls (11.6 ns):          86.5
       masks registered
4      tolerance check, LUTRAM read into a 16-bit compare and the scan state      96.9, 88.5, 90.0
       (10.3 ns): read registered before the compare
5      phase decode into the state LUTRAM address and the engine's wide mux       (stopped), 106.8, 105.4
       (9.4 ns): one-hot phase, engine holds the state word a cycle
6      filing flow decoded against all 32 flows (9.2 ns): one-hot decoded a      108.1
       cycle ahead
7      slot count compared into the increment select and 49-bit add (9.4 ns),     106.4, 107.7, 112.4
       sched_t fanning out to the filing compares: switch registered, copies
8      next-time adder source 4.8 ns away, parameter RAM output into the          114.1, 118.5, 116.9
       engine, 64-receiver blocked OR: private time copy, registered
       parameters, conformance a phase earlier with the OR split over two
9      carry register of the next-time adder placed across the die (4.7 to       111.2, 114.6, 116.5
       5.3 ns of route on all three seeds): both high halves added in phase 0,
       the carry only selects
10     state LUTRAM read into the ready compare, t_next routed 4.6 ns to the      118.0, 118.2, 120.1
       commit compare, bucket step fanned out to 32 count updaters: newest tag
       read a stage earlier, commit time compared with the adder's candidates
11     table RAM output (4.3 ns clock-to-out) routed 4 ns to its users, the       118.3, 115.8, 112.4
       commit compare's inputs far apart: RAM outputs registered beside it,
       commit compare and select in separate phases, counts stepped at phase
       6 and flagged at phase 7
12     binary phase register decoded in every select, five or six routed       114.4, 120.7, 123.0
       hops: one-hot phase register used for every decode
13     send search's last level into the parameter RAM address (8.2 ns), the     122.7, 118.7, 119.1
       out-of-context sync_ready input: parameter RAM split by flow halves so
       both candidates are read from registers, sync_ready registered
14     yosys put the 32-word halves in LUTRAM (172 more cells) and the worst     117.5, 118.3, 113.5
       paths spread over unrelated logic: halves kept in block RAM
15     final netlist, below                                                     119.8, 119.4, 116.0
=====  ========================================================================  ==================

The scheduler's own figure is the best seed of the final round, since each round changes the RTL and the seeds vary by 5 to 8%. The core clock passed 125 MHz in every round.

Final round
-----------

The final RTL places and routes at 119.8, 119.4 and 116.0 MHz on seeds 1 to 3, so the scheduler clock has 24 to 28% margin over 93.75 MHz but misses the 125 MHz target by 4 to 7%. The worst paths are now made of routing rather than logic:

::

    seed 1  commit compare (64-bit) into commit_next     logic 3.08 ns  routing 5.39 ns
    seed 2  filing port into the due-set low-bit flags   logic 1.30 ns  routing 7.07 ns
    seed 3  filing port into the due-set low-bit flags   logic 1.92 ns  routing 6.72 ns

Both start from registers that feed many far sinks: the filing port reaches a flag of every one of the 32 flows, and the commit time is compared in the time block while its consumers sit in the scan. The next step would be copies of those registers near their sinks, kept apart with ``keep`` so that synthesis does not merge them, or a floorplan region for the scheduler.

Resources
---------

=================  ===========  ============================================
Cell               Used         Note
=================  ===========  ============================================
LUT4 positions     22,998       13,418 LUT4, 3,440 CCU2C, 450 LUTRAM (DPR16X4)
Flip-flops         17,823       masks of both banks and the receiver thresholds
DP16KD             14           wheel 2, flow table 2, parameters 2 x 5
MULT18X18D         1            (K-1) F in the scan
=================  ===========  ============================================

The requirements' estimate for the wheel, scheduler and limiter together is 11,500 LUTs and 14 EBR. We use twice the LUTs. The largest parts are the conformance of all 64 receivers against both thresholds in one cycle (about 2,600), the limiter's eight pass lanes (about 1,900), the two search trees (about 3,400), the 32 x 64 AND-OR of masks against conformance (about 1,400) and the per-flow due-set logic. Each of them is what the 12-cycle loop needs at this width. The skip tree on 24-bit keys and a ping-pong TAT memory would save about 1,000.

Rules of the specification
--------------------------

The next round brought the scheduler to the specification: the late rule at the start column, the skip reason, refused commits in the decision stream, the bank and RESTART records after a reset, the link free clamp, the sweep stop in a pause, and a link sync that is never offered stale. The unit and top-level testbenches passed on every round below before it was placed. The first netlist lost 2 to 23 MHz, and three further rounds took it back.

=====  ========================================================================  ==================
Round  Worst path and the change that followed                                   Fmax, seeds 1-3
=====  ========================================================================  ==================
16     lead of the late rule formed at phase 11 from rawcol_next through three    114.0, 117.0, 93.2
       carry chains (seed 1), state write address through the engine's write
       decode, 9.5 ns of route (seed 3): lead formed at phase 10 from the lead
       less the column step, 17 lead at phase 11, engine write slot registered
17     64-bit commit compare, 5 ns of route from the time adder (seeds 1, 2):     114.2, 115.6, 123.1
       compare split into 32-bit halves, borrow resolved at phase 2; the state
       read from the final pick (round 16, seed 2): state memory split by flow
       halves and read with the half winners at phases 8 and 9
18     clock enable of the 128-bit tolerance group register (seeds 1, 3):         111.0, 113.3, 121.4
       group taken every cycle, valid bits mark it
19     final netlist, below                                                     125.3, 119.7, 113.9
=====  ========================================================================  ==================

The final round places and routes at 125.3, 119.7 and 113.9 MHz, against 119.8, 119.4 and 116.0 before the rules changed. The best seed meets the 125 MHz target, and seed 3 is 2 MHz below its earlier figure. All three keep more than 21% over 93.75 MHz. The worst paths are again mostly routing:

::

    seed 1  inc_data port into the next-time adder           logic 3.22 ns  routing 4.83 ns
    seed 2  time (sched_t) into the class count of stage 4   logic 3.11 ns  routing 5.35 ns
    seed 3  scan word into the next card and class logic     logic 1.48 ns  routing 7.30 ns

Seed 1's path starts at a port, which has no pin out of context. Seed 3's path belongs to the commit scan, which runs for 35 slots after a request and touches the masks and cards of every flow, so it spreads over the die. It is timed as a one-cycle path like the rest. Registering the scan's per-flow enables a cycle ahead is the next step.

=================  ===========  ============================================
Cell               Used         Change from the round before the rules
=================  ===========  ============================================
LUT4               13,566       +148 (late flags, least tolerance)
CCU2C              3,789        +349 (32 late compares of 17 bits)
Flip-flops         18,259       +436 (state halves read registers)
LUTRAM (DPR16X4)   450          none, the state halves fill 16-word cells exactly
DP16KD             14           none
=================  ===========  ============================================

Not checked
-----------

- nextpnr 0.11.1 reports no hold timing out of context, so hold was not checked.
- Out of context the module ports have no pins, so paths from inputs such as sync_ready are not the ones the top level will see.

Design review
=============

The plan was reviewed before design work by working concrete cases through it, from the requirements and the plan alone. A second round of cases came from a later reading of the plan. Each finding below has its fix in the specification, and the last column names the test or run that covers it. A test marked open is not written or has not passed yet, and the README's known-issues list carries it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slot grid runs on the oscillator and next-send times on steered time. At 20 ppm a cursor that counts slots drifts 20 us/s and breaks the lateness limit within seconds, and a cursor that takes one bucket per slot skips 156 buckets a second, so their flows wait a whole revolution.
     - serious
     - The scheduler keeps its own steered scheduling time, advanced by the slot increment. The cursor follows it and joins every bucket it crosses, two at most per slot. A flow is due when its next-send time is not after scheduling time.
     - top scenario ``drift``, passes
   * - R2
     - With 24 genlocked flows due at once, the last one decided has an advanced next-send time behind the cursor and waits 131 us, so it is skipped again and again.
     - serious
     - A flow whose advanced next-send time is at or before the current bucket stays in the due set.
     - top scenario ``all32``, passes
   * - R3
     - A burst limiter charged at decision time, up to two packets ahead of the link, lets a receiver see 4 packets in 6.3 us after a pause against a burst of 2.
     - serious
     - GCRA per receiver, tested and charged at the packet's projected start in link time, which stops while the bridge pauses.
     - top scenario ``burst`` with a per-receiver checker on the bridge log, passes
   * - R4
     - Completions crossing from the egress land near the decision cutoff, so the slot of a departure depends on synchronizer luck and the link bytes differ from the model.
     - serious
     - The scheduler owns the link schedule in columns and every decision carries its start column. The egress starts each packet exactly there. Pause is sampled in the scheduler domain rather than reported back by the egress (see A1).
     - every top scenario compares start columns and decision slots with the model, and all 13 CI scenarios pass; scenario ``phases`` varies card ppm, card and oscillator phases and PLL seeds over four draws and passes (outside CI)
   * - R5
     - One receiver per flow cannot express a flow copied to a monitor and a recorder, and the monitor overflows.
     - serious
     - A 64-bit receiver mask per flow. A flow is eligible only if every receiver in its mask conforms, and the decision charges them all.
     - top scenario ``burst``, passes
   * - R6
     - A domain reset alone leaves its crossings inconsistent, and stale words or a stale commit are replayed.
     - serious
     - Every crossing carries either side's reset to the other, flushes both and releases both together. Handshake receivers load their edge detector at release.
     - crossing unit tests and top scenario ``resets`` pass
   * - R7
     - A commit removes a flow and gives its ring to another while decisions of the old flow are in flight.
     - serious
     - Decisions carry their bank and a COMMIT record marks the switch in the decision stream. The core switches and flushes rings only when it reaches that record.
     - top scenario ``commit`` passes
   * - R8
     - SCLK idles low in mode 0, so a front end released by SCLK loses the first command bits after reset.
     - serious
     - The front end is held in reset while CS_n is high and released by its falling edge.
     - SPI unit test (first transfer after reset) and top scenario ``resets`` pass
   * - R9
     - Time of day wrapping daily moves the wheel half a revolution at midnight.
     - moderate
     - A 64-bit count of nanoseconds that does not wrap in service, with serial comparisons.
     - wheel model test and top scenario ``wrap`` pass
   * - R10
     - Only two CLKDIVF per side for four card clocks.
     - serious
     - Cards 0 and 2 use CLKDIVF, cards 1 and 3 the left PLLs. The internal clocks use the right PLLs.
     - clocking skeleton run before the pin freeze, routed and packed on four seeds
   * - R11
     - 17 true-LVDS output pairs on the right for 18 outputs.
     - serious
     - The forwarded clocks use LVDS25E on C/D pairs.
     - pin check of the frozen constraints, passes

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A receiver whose tolerance only covers its flows' own schedule falls further behind at every link blocking, until its flow's turns are skipped although the load fits the port.
     - serious
     - The bounds section derives the tolerance a receiver needs, its own ``tau0`` plus the link delay ``D``. A commit is refused when an enabled receiver's tolerance is below ``tau_min``.
     - top scenarios ``burst`` and ``refuse`` pass
   * - S2
     - A commit in mid-frame puts a new-format header on fragments cut under the old table, and the host's next shadow writes change entries still in use.
     - serious
     - Format changes need a new epoch, which restarts the flow, and the core flushes its ring at the COMMIT record. Shadow writes are refused until the core has passed that record.
     - top scenario ``commit`` passes
   * - S3
     - After a late line the fragments no longer match their turns, and every later packet is shifted.
     - serious
     - Every fragment carries a tag of frame, line and fragment index. The builder drops stale fragments and sends an empty slot for a missing one.
     - top scenario ``lateline`` passes
   * - S4
     - Raising CS_n right after the last data edge can flush a write before the core sees it.
     - serious
     - The request toggle, address and data are cleared only by the board reset, so CS_n does not touch them.
     - SPI unit test and top scenario ``spi_cs``, pass
   * - S5
     - The balls are frozen before the clocking of cards 1 and 3 is shown to route.
     - serious
     - A skeleton with every pin, PLL, edge clock, divider and gearing element is placed, routed and packed before the freeze.
     - clocking skeleton run, routed and packed on four seeds
   * - S6
     - A scheduler reset alone loses absolute time and the fragment counts, and nothing restores them.
     - serious
     - After a scheduler reset the link restarts, the rings are flushed, the scheduler reloads time from the time base and restarts each flow at its next frame start.
     - top scenario ``resets`` passes

Changes made while writing the specification
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - #
     - Change
     - Reason
   * - A1
     - ``bridge_pause`` is sampled by the scheduler, which stops sends and link time. The egress needs no pause reports.
     - A pause report crossing from the egress would make the scheduler's link time depend on crossing latency (as in R4). The bridge must absorb up to 376 columns (6,016 bytes) after it asserts pause.
   * - A2
     - A commit carries a scheduling time and is taken at the first slot at or after it.
     - The slot of a commit no longer depends on the path from the SPI port through two crossings, so the model fixes it.
   * - A3
     - Fragments carry the card's frame number, which the flow table ties to the schedule.
     - Card loss, late lines and restarts need no learned offsets.
   * - A4
     - The sequence number is counted by the scheduler and carried in the decision.
     - An empty slot then leaves a visible gap, and the builder keeps no per-flow header state.

Review of the specification
---------------------------

The specification was reviewed in the same way, from the requirements and the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With every flow disabled for 60 s, a stale ``link free`` compares as 0.69e9 columns ahead under serial arithmetic, and every turn is skipped for 11.6 s.
     - serious
     - ``link free`` is raised to ``rawcol(k)`` every slot, ``rawcol`` is accumulated, and every column value is 32 bits with serial compares.
     - top scenarios ``idle`` (9 ms with every flow disabled) and ``farload`` (every flow disabled, scheduling time loaded 60 s ahead, a restart past the wheel's horizon) pass; a time load goes through a scheduler reset, which restarts ``link free``, so the stale state after a 35.8 s gap of running columns is not simulated and is covered only by the model's smoke test (open)
   * - V2
     - A 25 Hz flow spaced exactly 3,840 columns with ``I = 3,840`` and the oscillator 10 ppm slow gains 0.038 columns of TAT a packet and loses a packet every 5.3 s.
     - serious
     - ``I`` must be at most the spacing less 200 ppm. The register map derates it.
     - register map tests of the derated increment pass: the failing case (25 Hz, 3,840 columns, oscillator 10 ppm slow) over 10 s of turns, increments at the boundary and a receiver fed by several flows, against the table writer ``table_writes``
   * - V3
     - The TAT sweep runs on during a pause while link time is frozen, so after a 40 us pause two turns are skipped that would otherwise be sent.
     - moderate
     - The sweep stops while paused.
     - top scenario ``pause`` passes
   * - V4
     - A refused commit emits no record, so shadow writes stay refused and the faulty table cannot be fixed.
     - moderate
     - A COMMIT record with the refusal goes down the decision stream and ends the wait.
     - top scenario ``refuse`` passes
   * - V5
     - After a swap the shadow holds the table from two commits ago, so a commit that writes only one new flow stops the others.
     - moderate
     - The host writes every entry of the next table. The register map's table writer does so.
     - register map test that models both banks over two and three commits and checks every flow and receiver entry of the shadow bank after each, passes against ``table_writes``
   * - V6
     - A scheduler reset drops a queued COMMIT record, so the core never switches and shadow writes stay refused.
     - moderate
     - A scheduler reset ends the wait and raises commit-lost unless the core had passed the record.
     - scheduler unit case ``reset_bank`` and top scenarios ``resets`` and ``commit_lost`` pass
   * - V7
     - After a restart the unpacker fills the ring with frames before the first scheduled frame, and the first turns find it full.
     - moderate
     - Lines before the flow's first frame, or before the frame in its RESTART record after a scheduler reset, are dropped.
     - core unit scenario ``restarts`` and top scenario ``commit`` pass
   * - V8
     - Scheduling time has no phase feedback, and the rounded increment alone drifts 78.6 ns a day.
     - moderate
     - A once-a-second trim from the time base, added at a slot multiple of 256.
     - built with the servo (see Time base and steering below); unit test of the time base (40 ns pushed onto scheduling time and trimmed back) passes
   * - V9
     - Access flags kept in the core are lost with a core reset, so refused writes during a core reset leave no trace.
     - minor
     - Keep the domain-in-reset and read-timeout flags in the SPI front end, cleared only by the board reset.
     - the flags are kept in core-clock flops on the board reset and set the decoder's ACCESS_STATUS again after a host reset; control unit testbench (flags kept through a host reset, a dropped write flagged) passes. Top scenario ``reset_first`` (outside CI, ``make long``) passes: a shadow table write in the middle of a core reset in mid-traffic is refused by the core decoder, reaches neither table copy, and ACCESS_STATUS and the status byte read after the core reset show in_reset
   * - V10
     - An idle /A/ one or two columns after another /A/ pairs the wrong copies under 3 characters of skew.
     - minor
     - /A/ columns at least 8 columns apart on the card link and 9 on the egress. The card receiver takes an /A/ column only while no lane holds its /A/ with five entries queued. A lane that leads by 3 characters holds four, and a lane waiting for a copy 8 columns later holds five, so every allowed skew is taken and no copy 8 columns away is. A dropped /A/ takes the entries behind it along.
     - card receiver runs ``align8_*`` with /A/ columns exactly 8 apart and 2 or 3 characters of skew, which check that every deskewed column is one column as sent, pass. ``align8_skew30_searches`` and ``align8_skew33_searches`` redraw lane offsets of 0, 30 or 33 bits at each of 150 searches, and fail on copies with SKEW_LIMIT 6 and 4. ``relock`` and ``relock_b`` send a false /A/ during the search and check that each lock on it is undone
   * - V11
     - The rings are sized for the schedule, so the 273 us of the store is raw capacity only.
     - minor
     - The specification states both figures, 273 us of raw capacity and about 48.9 us of pause before turns are skipped.
     - top scenario ``longpause`` passes: a 400 us pause in which turns are skipped from 48.9 us on, rings sized by the format tables never fill, two rings sized for the schedule alone drop lines and the per-flow counts match the model, and every turn is sent again from 100 us after the pause
   * - V12
     - Up to 376 committed columns can follow a pause, which is more than four maximum packets when packets are small.
     - minor
     - The bridge allowance is stated in bytes, 6,016.
     - none needed
   * - V13
     - ``cdc_bit_sync`` was described with a reset value but no parameter for it.
     - minor
     - The parameter is in the unit description.
     - crossing unit tests

Review of the limiter rebuild
-----------------------------

The rebuilt receiver limiter (a flow set per receiver in distributed RAM, conformance and blocked flows spread over phases 10 to 3, and ``x`` formed at phase 10 of the slot before) was reviewed before its RTL, from the specification and the scheduler note. We worked the following cases through it cycle by cycle and found them sound:

- a receiver charged in two consecutive slots at burst 1 and burst 2, with a third flow that must wait for the lead to pass its TAT,
- a commit that swaps masks, increments and tolerances while sends on those receivers are made in the slot before the commit, the commit slot and the slot after,
- 32 flows due in one slot on one receiver,
- pauses of one slot and longer that begin and end around the slot in which ``x`` is formed,
- the TAT initialisation and the scrub after a scheduler reset,
- the commit scan's flow-set writes against the conformance reads, after a commit request and after a reset.

The cycle budget was recomputed stage by stage. Every threshold write comes before its read, and the slot loop closes in twelve registers at 64 and at 96 receivers. The pause cases hold only for packets of at least 9 columns (L1). The scheduler note now carries the fixes of L1 to L3. The specification's slot rule now scrubs receiver ``k mod R``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A line ends in a 10-byte fragment (4 columns), and nothing refuses the table. After that fragment is sent on an idle link in slot k, the next start column is ``rawcol(k+1) + 64``, 7 or 8 columns on, but the recurrence gives ``x(k+1) = x(k) + 4``. A receiver with increment 6 and tolerance 0, which conforms in slot k+1 under the slot rule, is blocked. Over consecutive short sends the shortfall grows by up to 4 columns a slot, and the TATs charged at the low ``x`` later let packets through early.
     - moderate
     - After a send, ``x(k+1)`` is the later of ``x(k)`` plus the columns and ``rawcol(k+1) + 64 - pause total``. Their difference is at most the column step, so phase 9 keeps it in 4 bits and phase 10 only selects.
     - unit case ``short_frag``: passes on the present and the rebuilt RTL, and fails on both with ``x(k) + columns`` alone (flow 3 decided in slot 619 instead of 618)
   * - L2
     - At 96 receivers the scrub still takes receiver ``k mod 64``, so receivers 64 to 95 are never raised to link time. After about 8.7 ms without a send (2^19 columns less a tolerance of 4,000), ``x - (TAT - tau)`` leaves the 20-bit compare window. The receiver then reads as not conforming, and every flow on it is blocked and skipped as late.
     - serious at 96 receivers
     - The scrub takes receiver ``k mod R``, from a pointer that steps through the receivers as a pass group and lane. Every TAT then stays within 768 columns of link time, and every difference the compare takes within 70,654 columns, inside the 20-bit window.
     - open, needs the 96-receiver build
   * - L3
     - At 96 receivers the third mask word is read on port B at phase 11, which the commit scan's second read also uses. In a slot whose send is read while the scan runs, the hold register in phase 1 holds a word of the scanned flow, so receivers 64 to 95 are charged from the wrong bits. A receiver left uncharged goes over its burst.
     - serious at 96 receivers
     - Port B reads the send's mask words in phases 9 to ``8 + R/32``, and the scan's second read is kept off all of them.
     - open, needs the 96-receiver build

Time base and steering
----------------------

The servo design (specification, Time base and steering) was reviewed the same way, from the requirements and the specification, with the control law run against a time base whose captures fall on the 10 ns clock grid.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A TIME_CTRL.set inside a frequency interval puts the jump of the time of day into ``f``, the sample is clamped to a band edge and the average moves by up to 18.75 ppm, so a loss soon after holds over at 18.75 us/s.
     - serious
     - A set, holdover, a time reset and the servo switched on or off end the interval, and the edge of a set at the 1PPS starts none.
     - unit test of the time base (a set between two edges, then no sample); top scenario ``servo_set``, which passes
   * - T2
     - The average starts from the frequency step's sample, taken at 128 ns, off by ``128 ns x osc^2`` and its captures, and moves only 1/16 a sample, so at lock it holds over at ten times the stated drift.
     - moderate
     - The step sets ``F`` only. The average starts from the next sample with weights ``2^-ceil(log2 n)`` down to ``2^-a``, and the drift figure is given per sample count.
     - model tests of the average's weights and of the average at lock; top scenarios ``servo_lock`` and ``servo_lock:1``, which pass, and ``servo_hold``, whose holdover averages are within the drift figure but which fails and is listed as a known miss for the lost 1PPS edge of T5
   * - T3
     - After a time reset the time of day runs on 128 ns while the scheduler keeps its steered increment, the anchor is taken at once, and the trim then pulls scheduling time 32 ns/s for hours.
     - moderate
     - The anchor also waits while the servo has no measured frequency, so it is taken after the frequency step's record, and records before it carry no trim.
     - unit test of the time base (first record after a time reset has a zero trim); top scenario ``servo_reset``, which fails and is listed as a known miss because it does not write PPS_PERIOD again after the reset, so no record follows
   * - T4
     - A 250 ns gap of the 10 MHz is within the presence rule, and the interval two edges short reads 200 ns high.
     - moderate
     - A sample counts only if its edge count is ``P/100`` within one, and ``P`` is a multiple of 100 ns.
     - unit test of the time base (250 ns gap), planted fault; top scenario ``servo_gap``, which passes
   * - T5
     - The 1PPS lost during a slew keeps the proportional part for ``3 P`` and the flag comes ``3 P`` late.
     - moderate
     - While the servo steers, the 1PPS is absent when an expected edge is missed by half a period.
     - unit test of the time base (missed edge, and three periods with the servo off), planted fault; top scenarios ``servo_return`` and ``servo_hold``, which show the holdover at the missed edge but fail and are listed as known misses, because the first 1PPS edge after a gap of three periods or more is lost two cycles later
   * - T6
     - At ``P`` = 100 us a frequency step 10 ns per period off, more than SLEW allows, with the integral frozen during the slew, never closes.
     - moderate
     - While the proportional part is beyond ``SLEW/2`` the integral moves toward the update's sample. ``P`` is at least 250 us.
     - model test of the shortest second; top scenario ``servo_short``, which passes
   * - T7
     - The automatic origin is the capture, but the error subtracts the 25 ns delay, so the servo moves the time of day 25 ns after every origin.
     - minor
     - The origin is the capture less 25 ns.
     - none on the pins (a 25 ns transient), the model's time base runs with the same origin; top scenarios ``servo_lock`` and ``servo_short``, which pass
   * - T8
     - When the proportional part first falls to SLEW the integral takes ``SLEW/4`` in the same update, so ``I`` is 125 ppm off and the return overshoots by 48 us.
     - minor
     - The integral moves with the phase only while ``|p| <= SLEW/2``. The overshoot is stated.
     - model test of returns, unit test of the time base (increment within SLEW of the average), planted faults; top scenario ``servo_return``, whose slew stays within 100 ppm of the reference but which fails and is listed as a known miss for the lost 1PPS edge of T5
   * - T9
     - After a long holdover the error can pass ``P/2``, and the servo slews the wrong way and locks a whole period off.
     - moderate
     - A return with ``|e| > P/4`` stays in holdover with a flag and its interrupt until the host sets the time.
     - model test, unit test of the time base (return a third of a period off), planted fault; top scenario ``servo_return:1``, which passes

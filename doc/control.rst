Control block
=============

The control block connects the host to the packetizer. An SPI front end turns each eight-byte transfer into one access on the core's register bus. The core decoder answers its own registers, passes scheduler and time registers through a register bridge to the decoder of their domain, and passes counter reads to the monitor unit. The time base keeps the time of day and feeds the scheduler its slot increment. The resets unit gives every clock domain its own reset. The SPI protocol and the concurrent-request rules are in the interface document, and the register tables in the register reference.

============================  ==========  ==================================================
Module                        Clock       Function
============================  ==========  ==================================================
vpkt_spi                      SCLK, core  SPI front end and request crossing
vpkt_regs_core                core        generated decoder of the core domain
vpkt_reg_bridge (2)           core, far   register bus into the scheduler and time domains
vpkt_regs_sched               scheduler   generated decoder, flow and receiver table ports
vpkt_regs_time                time        generated decoder
vpkt_time_base                time        time of day, reference monitors, scheduler loads
vpkt_monitors                 core        counter RAM, event queues
vpkt_histogram                core        lateness histogram, two banks in block RAM
cdc_count_source, _sink       any, core   event counts as Gray codes, source and core side
vpkt_ctrl                     all         the above, wired
vpkt_resets (rtl/top)         oscillator  domain resets
============================  ==========  ==================================================

Register description
--------------------

The map is written once in regs/vpkt_regs.yaml, and ``python3 scripts/regmap.py`` writes the three decoders in rtl/gen, sw/vpkt_regs.h, model/vpkt_regs.py and doc/registers.rst from it. ``scripts/regs_check.sh`` regenerates into a scratch folder and fails on any difference from the committed files (or from another tree named as its argument). A malformed description (overlapping addresses, a field outside the word, a reset value that does not fit, an unknown latch target) stops the generator with a message that names the register and nothing is written.

Each decoder takes ``req, we, addr, wdata`` and registers the request with its decoded address. The read word is selected into a register from the registered address hits, so a read is answered with ``ack, rdata, err`` three cycles after the request. The scheduler and time decoders answer a write two cycles after the request.

The core decoder decodes the address in two register stages. The first registers, with the request, one hit for every register, counter array, table and table write. The second registers a copy of the request and of the hits that the decoder uses, and ORs the others into the local hit, the address hit of each bus, whether the address is known, whether it meets the core-reset guard and whether it is a table write that a commit refuses. The rest of the decoder runs from the second stage, so it takes every access a cycle later than the other decoders do. We split the decode because the range compares and the wide ORs of one stage made a path of about ten LUT levels from the SPI port's ``bus_addr`` register, which was among the worst core paths of the whole device.

The core decoder registers the outcome of every access that it answers itself (a refusal with its flag, a register write, a table access) and answers from that register a cycle later, so these accesses are answered four cycles after the request, as its reads are. The refusal decode and the answer select are then a cycle apart. In release 1.0 the worst core path on three seeds started at ``we_q`` and ran through eight LUT levels of this decode. An access for a bridge or the monitors leaves three cycles after the request.

A register with ``reset_source`` takes its reset from the named decoder input in place of ``rst``, in a process of its own, and the register reference says so. The key needs a field that the decoder stores (rw or w1c). CARD_PHASE uses it to take the board reset alone (see Resets).

Every field has a named port. A w1c flag has a ``_set`` input, and a set in the cycle of a clearing write wins. A wo-pulse field is a one-cycle output, and a register marked ``strobe`` also gives a ``_wr`` pulse in the cycle after the write, when its new value is on the outputs. Reading a register with a ``latch`` list copies the listed registers' inputs in the same cycle, so TIME_HI, SCHED_TIME_HI and PPS_TIME_HI give a whole 96-bit value over three reads.

A flow table write is sent to the scheduler first. The core table is written only when the scheduler's decoder has acknowledged, so both copies take the write or neither does. A shadow write (flow or receiver table) while ``commit_busy`` is high is refused with the busy flag. The table words cannot be read back and read as zero.

The Python map also holds the host's table writer. ``table_writes(flows)`` takes the next table as a mapping from flow index to the fields of ``flow_entry_writes`` and returns the writes of all 32 flow entries and all 64 receiver entries. It writes every entry because after a swap the shadow bank holds the table from two commits ago. Flows left out are written disabled, and receivers that no enabled flow names are written as zero. Each receiver entry is derived from the enabled flows whose mask names it, following the bounds of the specification (Scheduling):

- The increment is ``I = floor(S (1 - 200 ppm) / 16.667 ns)``, where ``S`` is the spacing of the merged schedule (``1/S`` is the sum of ``1/spacing`` over the flows). The column is taken as exactly 50/3 ns, because 16.67 ns would give away 3 columns at a 250 us spacing.
- The tolerance is ``tau0 + D``. ``D = (n - 1) 94 + 252`` columns with ``n`` the number of enabled flows in the table, since any of them can be due together. ``tau0 = ceil((B - 1) I) + 9``, where 9 columns cover the decision slot (7.68 columns) and the rounding of ``rawcol`` and of the due test.
- ``B`` is the burst excess of the receiver's flows, the largest count of packets in any window less the window's length in merged spacings. Flows whose active packets fit the same frame period keep their phases, so each such group is scanned exactly over three frames. Groups of different periods slide against each other and their excesses add, and a flow alone counts 1.

Before it forms any write, ``table_writes`` checks the enabled flows against the table rules of the specification (Commits), with ``check_flow`` for the rules of one entry and ``check_pair`` for two flows on one card and slot or with overlapping rings. ``FlowEntryError`` carries the flow in ``flow``, the rule in ``rule`` (``fragments``, ``fragment_limit``, ``link_minimum``, ``pixel_groups``, ``packing``, ``active_lines``, ``ring_slots``, ``ring_partition``, ``card_slot`` or ``ring_overlap``) and, for the last two, the lower flow in ``other``.

``link_delay(flows)`` returns ``D``, which the host writes to TAU_MIN before the commit, so a tolerance of the table is never below it. An increment or tolerance that does not fit its 16-bit field raises ``ValueError``. A flow whose active packets overrun its frame period is treated as an endless train at its spacing, which the scheduler itself cannot keep, and the writer does not reject it.

The register map tests check the increment at its boundaries and run the undisturbed schedule of each test table, with link serialization, against the derived entries at an oscillator 199 ppm slow (10 ppm slow over 10 s of turns for the 25 Hz case), with no packet out of conformance.

SPI front end
-------------

The front end is held in reset while CS_n is high. Its bit counters run on SCLK, sampling on rising edges and driving MISO on falling edges, so the first transfer after any reset is whole without a free-running clock. SCLK reaches its flops through its own global buffer (``clk_spi``), so hold between them does not depend on placement.

We keep the request in four SCLK-clocked registers: a two-bit Gray request count, the write flag, the address and the data. The count and the write flag are cleared by the board reset only, never by CS_n. A write is launched on the last data edge, and a host may raise CS_n right after that edge. If CS_n cleared the count, it could fall back before the core had sampled it and the write would be lost. The unit test raises CS_n 20 ns and 5 ns after the last edge, and a copy of the RTL whose request registers are cleared by CS_n fails that test. The address, the data and the shift register have no reset, because each is written before it is read.

The core side synchronizes the count with ``cdc_bit_sync`` and takes the address and data when it sees the count move. They were written on the same SCLK edge as the count, and the next request cannot change them for at least 24 SCLK periods. After a host reset the change detector is loaded from the synchronizer once it has refilled, so a request left from before the reset is not replayed. The answer goes back as data plus the answered count, which is the request count of the last request answered. The SCLK side compares the synchronized answered count with its own count on rising edge 32 and loads the read data on the following falling edge.

A launch advances the request count only while it is less than three ahead of the synchronized answered count. Outside a host reset the core answers every request long before the next launch, so the limit is reached only when requests pile up behind an access that does not finish (a far clock that has stopped). The core then takes the newest address and data once the access ends, as it does for any request that arrives while it is busy.

A read is launched on rising edge 24. The echo must reach the first synchronizer stage by rising edge 30, which leaves 6 SCLK periods (240 ns at 25 MHz) for the request crossing, the access and the answer. A simulation of the SPI port alone answers reads with up to 200 ns of bus latency and returns 0xFFFFFFFF from 208 ns. The control testbench measured the longest access from request to answer in the core:

===============  ============
Target           Latency (ns)
===============  ============
core register    32
counter RAM      72
scheduler        160
time base        152
refusal          40
===============  ============

A core register read takes four core cycles, so it leaves 168 ns of the 200 ns. The longest refusal is a bridge whose link is down, and the core decoder's own refusals take 32 ns. The control testbench fails if any answer, refusals included, takes 200 ns or more.

A read that misses the budget returns 0xFFFFFFFF and sets the read-timeout flag. The flag crosses back as a second toggle.

Access flags
~~~~~~~~~~~~

The four ACCESS_STATUS flags (busy, in_reset, bad_address, read_timeout) are kept in the front end, in core-clock flops on the board reset alone, so neither a RESET_CTRL core pulse nor a host reset (a loss of the core PLL lock) clears them. The host reads and clears ACCESS_STATUS in the core decoder as before. While the host reset is off, the kept flags follow the decoder's flags and their set pulses. In the first cycle after a host reset they set the decoder's flags again, so a register read and the status byte agree.

The answered count and the read data are on the board reset too. Requests that a host reset dropped, before or during their access, are seen when the synchronizer has refilled after the reset, because the answered count still names the last answered request. They are then answered together as refused (0xFFFFFFFF) and set in_reset. Because the request count stops three ahead of the answered count, any number of dropped requests leaves the two counts apart, so in_reset is set whether one request was dropped or many. A read among them returns 0xFFFFFFFF, because the read data is held at that value while the host reset lasts. The read-timeout toggle is synchronized on the board reset as well, so a read that times out during a host reset is also kept.

The status byte shifted out during the command byte is read straight from the kept flags, without a synchronizer, because SCLK gives no edge before the first bit is due. Every bit is a sticky flag, so a bit that changes during the byte is reported in this transfer or the next. This path is a listed crossing exception.

Register bridges
----------------

A bridge carries one access at a time through two ``cdc_handshake`` instances, one for the request and one for the answer. It refuses an access at once, with ``err`` and 0xFFFFFFFF, while either handshake link is down, which is the case from the far domain's reset until both sides have left it. If the far domain goes into reset with an access in flight, the bridge answers with ``err`` when the link drops. The core decoder turns every far error into the in-reset flag, because it has already refused unknown addresses itself.

The core decoder's own registers use the host reset (board reset and core PLL lock), not the core domain reset, so the port, the interrupt state and SCRATCH survive a RESET_CTRL core pulse. CARD_PHASE is the exception and takes the board reset alone. The counter and table accesses are refused while the core domain is in reset.

A COMMIT_TIME_LO write sets ``commit_busy`` in the cycle it is forwarded, before the scheduler can take the commit, so the busy window always opens before the COMMIT record can arrive. The register takes the host reset, so a core reset leaves it set. It is cleared when:

- the core passes a COMMIT record (``commit_passed``),
- the bridge refuses the write,
- the scheduler goes down, which raises IRQ_FLAGS.commit_lost when the register was set,
- after a core reset, the core has taken its bank (``core_bank_loaded``), the scheduler has shown no commit pending since (``core_sched_pending``, from the sample that gave the bank) and a taken or refused event has come since the write.

The last case ends a commit whose record the core reset flushed. A write that had not yet reached the scheduler when the core took its bank shows pending afterwards, so its commit waits for its record. A refusal event does not clear the register, because its COMMIT record follows.

Time base
---------

The time of day is a 64-bit count of nanoseconds with a 32-bit fraction. One 100 MHz cycle is 10/128 of a 128 ns slot, so each cycle adds ``5 x I`` in units of 2^-38 ns, where ``I`` is the increment of the last record sent to the scheduler. The accumulator keeps those 6 extra fraction bits, so the time of day advances by exactly one increment every 12.8 cycles and agrees with the scheduler's slot sums. TIME_CTRL.set loads TIME_SET_HI and TIME_SET_LO with a zero fraction. The servo that chooses ``I`` is specified in the specification (Time base and steering). This section covers how it is built.

Measurements
~~~~~~~~~~~~

The 10 MHz and 1PPS inputs pass a three-stage synchronizer. The reference is present after eight edges in a row, each within 40 cycles (4 periods) of the last. The 1PPS is present from its first edge until ``3 x PPS_PERIOD`` pass without one, compared as 10 ns a cycle against the register, and while the servo steers it is absent as soon as ``E`` moves on with no edge since its last move. Holdover is set while either is missing or the servo found a return too far off, and its rising edge sets IRQ_FLAGS.holdover. Holdover starts set after a reset without an interrupt.

Every synchronized reference edge stores the integer nanoseconds of the time of day and counts itself. At a 1PPS edge the time base keeps PPS_TIME and PPS_CYCLES as before, the phase error ``capture - E``, and a snapshot of the last reference capture and count. ``E`` is a 32-bit register that moves on by PPS_PERIOD when the time of day passes ``E + P/2``. That sum and the compare are registered, so a step blocks the next three cycles. An automatic origin loads ``E`` with the capture less 25 ns. Three cycles after the edge ``f`` and the span of the interval are ready (the span is ``100 x`` the edge count, in shifts and adds, and must be within 100 ns of PPS_PERIOD), and the update request goes to the servo four cycles after the edge. The extra cycle lets a return of the references at the same edge reach the servo first.

Servo
~~~~~

``vpkt_servo`` takes events and updates one at a time, in this order when several wait: enable or disable, holdover or return, a time set, a host increment, an update. Each event is one cycle. An update latches its measurements and settings, runs two divisions of 71 cycles in one serial restoring divider (``f`` first, then ``e``), and then the steps of the control law, one add, shift or limit per cycle, so no carry chain is longer than 48 bits. The integral, the average and the samples are signed offsets from 128 ns, 32 bits once band-limited, and a sum or sample before its limit is 43 bits. The increment in use stays 64 bits, because the host can write any value with the servo off, and a sample takes its offset saturated at 2^41 - 1, which is limited to the band exactly as the whole value would be. Every compare has its own register, so no carry chain feeds another or the sequencer. The band limit is two cycles, both compares against the band edges and then the select, and a magnitude test is two signed compares side by side. The average's weight comes from the bit length of the sample count before the new sample, which saturates at ``2^a``. An update ends about 1.7 us after the 1PPS pin edge (170 cycles).

Verilog takes a sum as unsigned when any operand is, and an arithmetic shift inside it then shifts in zeros. Every signed shift therefore has its own register before it is added.

The testbenches log the servo from registers of ``vpkt_servo`` (the record format is in the specification):

=====================  ==========================================================================
Signal                 Meaning
=====================  ==========================================================================
update_done            one cycle at the end of an update, with everything below settled
event_done             one cycle after an event, ``event_code`` 1 hold, 2 back, 3 set, 4 enable,
                       5 disable, 6 host increment
state_start, state     state at the start of the update and now
pps_error_q,           ``capture - E`` and ``f`` as latched, signed, with ``freq_valid_q``
freq_error_q
phase_q                the batch offset ``m`` (32.32, signed), with ``phase_valid_q``
period_q, kp_q, ki_q,  the settings latched at the start of the update
average_q, slew_q,
window_q, count_q,
trim_limit_q
record_valid           a record was made in this cycle, ``record_increment`` and ``record_trim``
=====================  ==========================================================================

Records and loads
~~~~~~~~~~~~~~~~~

Records cross in a 104-bit ``cdc_handshake`` (increment and trim), the time load in a 96-bit one. A servo record leaves only 4,096 cycles after the last one left and waits for that otherwise. The time of day takes its increment in the cycle it leaves. A record from a STEER_INC_FRAC write with the servo off leaves at once, as before.

When the time domain sees the scheduler in reset, it sends a time load with the time of day at the cycle the load leaves, and a record with the increment in use and no trim, which replaces a record still waiting. The scheduler applies the load at its next slot, so its time then trails the time of day by the crossing and the rest of that slot, less than 200 ns. A reset of the time domain alone sends neither, because the scheduler keeps its own time and steered increment. After such a reset STEER_INC is back at 128.0, the servo is back in holdover, and no record leaves until its frequency step.

A set at the 1PPS reaches the accumulator two cycles after the synchronized edge, so TIME_SET plus 45 ns is loaded (25 ns of mean synchronizer delay and the two cycles). The unit testbench checks that the time of day then reads TIME_SET at the pin within the capture's spread. The reference capture of that edge dates from before the load, so that edge starts no frequency interval.

Trim batches
~~~~~~~~~~~~

``vpkt_servo_sampler`` watches the scheduler's integer nanoseconds, which change every slot, and sends the new scheduling time through a 64-bit ``cdc_handshake`` whenever it is free. Its flops take the scheduler reset through their own ``cdc_reset_sync`` together with the time reset, because the time base also samples ``sched_rst`` as a level. In the time domain each sample becomes ``d = time of day - sample`` and then ``d - anchor`` (or ``d`` less the batch's first sample while there is no anchor), held to 48 bits and summed into a 56-bit batch, one register for each step. The holdover level the servo sees is registered as well. The 256th sample ends the batch, whose mean is the top 48 bits of the sum. A record or load that leaves, a scheduler reset, a time set and a servo without a measured frequency all drop the batch and hold off the next for 4,096 cycles. The last three also drop the anchor. An update takes the newest whole batch, once.

Resources and timing of the time base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys ``synth_ecp5 -nowidelut`` of ``vpkt_time_base`` with the servo and sampler gives 3,284 LUT4, 3,954 FF and 1,357 CCU2C, against 243, 849 and 140 before the servo, and ``vpkt_ctrl`` as a whole grows from 4,205 to 7,449 LUT4 and from 4,649 to 7,873 FF. Most of it was the servo's 64-bit registers and the selects in front of them, the 71-bit divider, the two 104-bit and 64-bit crossings and the batch path. With the control law carried as offsets and the divider's numerator cut to its 32 upper bits, the same synthesis of ``vpkt_time_base`` gives 2,851 LUT4, 3,731 FF and 1,110 CCU2C, against 3,318, 3,973 and 1,357 on 8e1d876, and the servo alone 1,855 LUT4 and 511 CCU2C against 2,340 and 767. Out of context on seed 1 (time clock at 133 MHz, scheduler 125) ``vpkt_time_base`` reaches 143.5 MHz on the time clock (aim 133) against 162.4 MHz for 8e1d876, and its worst path is in the record crossing, not in the servo.

Out of context (``scripts/ooc.sh`` on ``vpkt_ctrl``, time clock at 133 MHz, core 166, scheduler 125, SCLK 33, seeds 1 to 3 side by side):

==========  =====================  =====================
Clock       Before the servo       With the servo
==========  =====================  =====================
time        186.1, 183.9, 175.0    140.4, 152.9, 137.7
scheduler   214.2, 192.5, 186.3    197.0, 200.3, 218.1
core        127.6, 116.1, 128.4    123.6, 126.6, 121.7
SCLK        129.8, 131.9, 117.7    109.0, 102.8, 101.9
==========  =====================  =====================

The first placement of the servo reached 84.9 to 109.9 MHz on the time clock, with a negation feeding a compare feeding the sequencer. Six placements later it reached the figures above, after these changes: every magnitude test became two signed compares into registers, the band limit compares against both band edges into registers, the batch path and the holdover level got a register for each step, and the average's weight is found in two cycles from the count before the sample. The worst time paths are now LUT paths of five or six levels, most of their delay routing. The core clock misses its 166 MHz aim before and after, as the earlier runs record, and its spread over seeds did not move.

Monitors
--------

The counters live in a 1,024 x 32 block RAM (2 EBR) with one row per counter. The 48-bit byte counts are a separate 32 x 48 distributed RAM, updated in the same cycle as the packet count. Each of the five event sources (four unpackers and the builder) has an 8-entry queue and a head register, so the arbiter sees only flops. An access passes select, stage 0 (RAM and mask read), a register stage for the RAM word and the mask write-back, and stage 2 (add and write back). Select takes a host read first, then the builder, the unpackers and the card and egress counts. A row read in stage 0 misses the writes of the two accesses ahead of it, so their sums are forwarded, the newer first. A flow mask read in stage 0 likewise misses the write-back of the access right ahead of it, and takes that word when both are for one flow. Card and egress rows need no such bypass, because the status scan is granted at most every other cycle, and the control testbench checks that two card-area updates of one unit never follow each other directly.

======  ==========================================
Code    Counter
======  ==========================================
0       PACKETS +1, byte count + amount
1 to 9  the flow counter of that code, +1
======  ==========================================

Card pulses are counted in their own clocks by ``cdc_count_source``, which is instantiated in the top level beside each receiver, so none of its card-clock logic can be placed in the control block. It registers the four event pulses once and keeps a 4-bit binary count and its Gray code for each. Only the 16 Gray bits of a card cross, and ``cdc_count_sink`` in the monitors synchronizes them, converts them to binary and gives the amount of each event in every core cycle (at most 2, since the card clock runs at 150 MHz against the core's 125). The card-side counts are cleared through a synchronizer of the monitors' own reset copy (``card_count_rst``), never by the card reset, so a card reset cannot drop an event that has reached them. The core side is in reset whenever the card side is and leaves it earlier, so both start from zero. The egress counts arrive in the core clock from the transmitter's ``cdc_item_count``, a 4-bit amount a cycle for each of UNDERRUNS, EMPTY_SLOTS and PACKETS and a 12-bit LOST amount once per link loss. Counts wait in the core in 12-bit accumulators, and a scan register moves one accumulator a cycle into the RAM. A count therefore appears within about 40 core cycles. A full event queue drops the event and sets MON_STATUS.overflow.

We moved the egress counts off ``vpkt_stat_sync``, the handshake that carried every count before, because it cleared its pending counts whenever its link was down, so a PACKETS event pending at an egress reset was dropped, and because it had no way to count what the reset threw away. The card counts and the scheduler and time events then moved to Gray counts for the same reason, and ``vpkt_stat_sync`` was removed. The commit taken and refused events cross from the scheduler, and the holdover event from the time base, through a ``cdc_count_source`` and ``cdc_count_sink`` pair in ``vpkt_ctrl`` with 2-bit counts, cleared by the host reset. An amount above 1 cannot occur, because each of these events is many cycles apart from the next. The rules for the EGRESS and CARD counters are in the specification under Egress counters and Card counters.

A clear must beat everything that came before it and nothing that comes with or after it. Every flow and every card has a mask of the rows written since its last clear, in distributed RAM, and a reset flag. MON_CLEAR only sets reset flags, so even a clear of all flows takes one cycle. A row outside its mask reads as zero, and its next update starts from zero. An update that reads its mask in the clear cycle is dropped, queued and held events of the cleared flows are voided in that cycle, and an access granted in that cycle is dropped. An event that arrives in the clear cycle is queued after it and counts as 1. A core reset sets every reset flag.

Reading a flow's BYTES_LO latches bits 47:32 for the next BYTES_HI read of that flow. A BYTES_HI read of another flow returns that flow's live value.

Lateness histogram
~~~~~~~~~~~~~~~~~~

``vpkt_histogram`` sits beside the monitors and takes the builder's packet event (source 4, code 0) and its bin straight from the monitor inputs, not through the event queue. The control block sends it the HIST reads of the monitor port (address bits 11 and 10 set) and acknowledges HIST writes itself. Each bank is one 512 x 36 block RAM, word ``{flow, bin}``, with the count in bits 31:0 and the bank's epoch in bits 35:32. HIST_FLAGS takes the histogram's one-cycle ``refused`` and ``saturated`` pulses as the set inputs of its w1c fields.

One operation enters a five-stage pipeline each cycle: a host read of the frozen bank first, then an update of the live bank, then a step of the clear walk. An update and a read each wait in a register of their own for their cycle. The stages are:

#. select: the operation takes its bank and that bank's epoch,
#. read: both banks are read at the operation's word,
#. RAM register: the block RAM output goes straight into flip-flops,
#. compute: the tag is compared with the epoch, and the count is incremented with saturation (update), rewritten as zero when stale (walk) or answered (read),
#. write: the new word goes into its bank.

A word is read three cycles before it is written, and nothing is forwarded, because the 32-bit increment alone fills the compute cycle at 165 MHz. Instead the select stage holds back what could miss a write:

- an update or a read waits while an update is in flight, which never happens in traffic, because turns come at least 15 cycles apart,
- the walk waits while an update of its word is in flight,
- an update or a read waits one cycle while a walk step of its word is in the compute stage, so that no read meets a write of its word on one edge and the block RAMs need no collision logic.

An update or a read that follows a walk step of its word closer than that reads the word before the step writes it. The step only rewrites a stale word as zero, so what the update counts and the read returns is the same either way. All ordering follows the select stage: a flip or a restart falls between two operations, and an update selected before it completes in its old bank with its old epoch.

Resets and epochs
^^^^^^^^^^^^^^^^^

The block RAM keeps its words through every reset and is zero only after configuration. The live bank select, both epochs, the walk pointer and count, ``valid`` and the snapshot count therefore take no reset, only configuration values that match a RAM of zero words (bank 0 live, both epochs 0, no walk). The pipeline takes no reset either, so a reset never cuts a RAM write short. No clear follows a host reset, because the kept tags still match the kept words, and so no turn binned just after a host reset can be overwritten.

A core reset is seen as the rising edge of its level after a two-stage synchronizer, and a host or board reset always comes with a core reset. The edge restarts the walk for a whole circle of 512 words from where its pointer stands, clears ``valid`` and drops a waiting update or read. It drops them on the edge and not on the level, because the synchronized level lags the release by two cycles and a HIST read in the first cycle after the release must be answered. A read in flight is cut by the control block, which answers it with an error.

A bank's new epoch follows that bank's own last epoch and skips the other bank's. A flip gives the bank that becomes live its next epoch. A core reset gives the live bank its next epoch only when an update was selected since the last one, and otherwise keeps it, so a burst of short resets without turns uses no epoch. An update selected in the cycle of the restart counts as one, because it completes under the old epoch. ``valid`` is set by a flip only when no restart came since the previous flip.

The tags in a bank are a run of its own recent epochs. A word's tag is the epoch of its last write, and the walk visits every word once in 512 steps, so the tags are the epochs in force over the last 512 walk steps of the bank, plus the one before them. With new epochs at least S steps apart that is at most ``floor(511 / S) + 2`` epochs, and with the other bank's epoch skipped it must stay at or below 14, so S must be at least 40 steps. The walk steps every cycle during a core reset, because no turn or read reaches the histogram then, and loses at most one cycle in 15 to turns outside it. Two new epochs at a restart need a turn binned between them, so S holds whenever a core reset lasts at least 42 cycles or the builder bins no turn within 40 cycles (320 ns) of the core's release. A RESET_CTRL reset lasts at least 80 cycles. A reset from a core PLL unlock can be a few cycles long, and for it the bound rests on the builder, which needs a fresh decision and a fragment stored after the release before it sends. This has been argued and not measured. The frozen bank is written only by operations selected before its flip, and a flip waits for a finished walk, so all its words carry its epoch.

An earlier form of the rule took every new epoch from one count shared by both banks. A bank that stayed frozen while the other took 14 epochs then met its own old tag at the first restart after it became live, before its walk had passed, and counts two intervals old read as live. The unit testbench has this case.

Out of context ``vpkt_histogram`` takes 292 LUT4, 52 CCU2C, 281 flip-flops and two DP16KD, and reaches 170.9 and 173.7 MHz on seeds 1 and 2 against the 165 MHz aim. Its worst path on both is the compute stage, from a bank register through the increment into the write register. The run record "Lateness histogram timing, out of context" has the earlier figures.

Resets
------

=========  =============================================  ===============================
Reset      Asserted by                                    Released in
=========  =============================================  ===============================
card c     board, card PLL lock, RESET_CTRL.card[c]       card c clock
core       board, core PLL lock, RESET_CTRL.core          core clock
host       board, core PLL lock                           core clock
scheduler  board, core PLL lock, RESET_CTRL.sched, boot   scheduler clock
egress     board, link PLL lock, RESET_CTRL.egress,       egress clock
           every scheduler reset
time       board, link PLL lock, RESET_CTRL.time          time clock
spi        board                                          (held by CS_n, see above)
board      board                                          core clock
=========  =============================================  ===============================

The board reset in the core (``board_reset_sync`` in vpkt_ctrl) resets only CARD_PHASE. We keep the card targets off the host reset because every loss of the core PLL lock asserts it. The steppers of cards 1 and 3 keep their current step through every reset (specification, Card SCLK phase), and a target back at the build default would make them hold both cards and step them away from the phase the host had swept.

Every reset is asserted asynchronously and released through ``cdc_reset_sync`` in its own clock. RESET_CTRL pulses cross from the core to the 25 MHz oscillator domain through a handshake and set a stretcher per domain, which holds the reset for RESET_HOLD oscillator cycles. RESET_HOLD resets to 16 (640 ns), and values below 16 act as 16. That is at least 16 cycles of every domain clock, since none runs below 25 MHz. The hold length crosses with the pulses, so a RESET_CTRL write uses the RESET_HOLD value written before it. We run the stretchers on the oscillator because it runs before any PLL locks and is never reset by a host pulse. A stretcher in the time domain would be cut short by the time domain's own reset. The stretcher outputs are flops, so no domain reset sees a glitch. The oscillator-clocked flops take the oscillator through its own global buffer (``clk_osc``), while the PLLs take the oscillator pin directly.

At power-up the scheduler leaves reset 32 oscillator cycles after both PLLs lock, well after the time base, so the time base sees the scheduler in reset and sends it a time load.

Reset fanout
~~~~~~~~~~~~

In the card receivers, the egress transmitter and the control block no reset net crosses the die in one cycle:

- Each card receiver releases its card-side reset through a synchronizer of its own, from the card reset or a lost card clock, and a registered copy of it. Its core-side flops take a registered copy of the core reset.
- The egress transmitter gives its control flops and each of its 16 lanes a registered copy of the egress reset, so the egress reset net drives 17 flops and the crossings' own synchronizers.
- A copy asserts with its reset and is released one cycle after it.
- The control block keeps two copies of the core reset, one for the core decoder's in-reset guard and the counter read abort, and one for the monitors. They are ``cdc_reset_copy`` instances, further copies of the last stage of the core reset synchronizer. Each is set by the synchronizer's input and takes its middle stage as data, so it is released on the same edge as the core reset itself, and the first-cycle access below is unchanged. No logic of the control block takes the core reset net.

Registers that are always written before they are read have no reset: the lane symbols and decoded characters, the deskewed column fields, the parser's column bytes, CRC terms and CRC, and the SPI shift register, address and data. Every reset rule of the specification keeps its flags and counters reset.

Access in the first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host access can be placed in the first cycle after a domain's reset ends. The timing from the RESET_CTRL write to the access is:

===================  ==========================================================================
Step                 Time
===================  ==========================================================================
reset start          stretcher rises 8 core and 3 to 4 oscillator cycles after the last SCLK edge of the RESET_CTRL write, as the oscillator phase falls (192 to 224 ns in the control testbench)
reset length         RESET_HOLD oscillator cycles, from the stretcher rising to its fall
release              third rising edge of the domain clock after the stretcher falls
next access          launched on rising edge 24 (read) or 64 (write), taken by the core decoder in the cycle that starts on the fifth core edge after the launch edge
===================  ==========================================================================

The core, egress and time clocks run at whole multiples of the oscillator frequency from PLLs locked to it, so the time from the stretcher rising to the release is the same for every reset of those domains. The scheduler clock comes back to the same phase every 4 oscillator cycles, so its release time takes one of four values, and the card clocks are unrelated. A testbench measures the release time on one reset, with a probe on the stretcher and on the domain reset. On the next reset it launches the access 4.5 core cycles (36 ns) before the predicted release, so that the fifth core edge after the launch is the release edge. RESET_HOLD must be long enough for the transfer to start after the stretcher has risen (100 cycles, 4 us, is enough for a read). A host without a probe has SCLK unrelated to the oscillator and can place its access only within the 40 ns of the oscillator step.

This holds for the targets that the core decoder refuses itself (counters and the core flow table). Scheduler and time accesses go through a register bridge, which refuses them until its link is up, a few cycles of each clock after the far reset ends. The control unit testbench launches a counter read in the first cycle after a core reset and in the last cycle of it, and checks that only the second is refused.

Crossings
---------

===============================  ======================  ====================================
Path                             Module                  Note
===============================  ======================  ====================================
SPI request to core              cdc_bit_sync (Gray)     data held 24 SCLK periods
core answer to SPI               cdc_bit_sync (Gray)     data held until the next request
ACCESS_STATUS to MISO            none                    sticky flags, see above
read timeout to core             cdc_bit_sync (toggle)
core to scheduler, time          cdc_handshake x 2 each  register bridges
time to scheduler                cdc_handshake x 2       increment, time load
scheduler reset to time          cdc_bit_sync
scheduler, time events to core   cdc_count_source, sink  Gray counts through cdc_bit_sync
bank, egress up, holdover        cdc_bit_sync            STATUS bits
card pulses to core              cdc_count_source, sink  Gray counts through cdc_bit_sync, x 4
egress counts to core            cdc_item_count          Gray counts through cdc_bit_sync
10 MHz, 1PPS                     cdc_bit_sync, 3 stages
RESET_CTRL to oscillator         cdc_handshake
PLL locks to oscillator          cdc_bit_sync
===============================  ======================  ====================================

Resources and timing
--------------------

Yosys ``synth_ecp5`` per module, and nextpnr-ecp5 out of context on vpkt_ctrl as a whole (``scripts/ooc.sh``, seed 1), with the clocks at their nominal rates:

=================  =====  =====  ===  ========
Module             LUT4   FF     EBR  CCU2C
=================  =====  =====  ===  ========
vpkt_monitors      2772   1715   2    317
vpkt_time_base     185    701    0    104
vpkt_regs_core     365    396    0    6
vpkt_regs_sched    368    322    0    0
vpkt_regs_time     542    357    0    0
vpkt_spi           157    248    0    7
vpkt_reg_bridge    55     312    0    0
vpkt_ctrl (all)    4164   4417   2    462
vpkt_resets        129    152    0    35
=================  =====  =====  ===  ========

The figures above predate the carry-select split of the time base, which brought it to 243 LUT4 and 849 FF (``runs/ooc_io_timing.rst``).

The monitors also use 59 TRELLIS_DPR16X4 (queues, byte counts and row masks).

===========  ========  ===========
Clock        Target    Fmax (MHz)
===========  ========  ===========
core         125       138.9
scheduler    93.75     163.9
time         100       142.3
egress       150       189.4
card 0..3    150       176.2 (worst)
SCLK         25        113.7
===========  ========  ===========

The first out-of-context run reached 53.7 MHz on the core clock. The monitor's select, mask read and add were one path, and the decoders compared the address and steered the answer in one cycle. We gave the event queues head registers, moved the stage 1 RAM word into a register with forwarding of the last two sums, made the status scan take counts without a zero test, and registered the decoded address in the generated decoders. The worst core path is now the row mask read in stage 0 (7.2 ns).

The card clear from the host decoder reaches the count scan and the row pipeline a cycle late, each through a register of its own, so both act on the same cycle and neither carries the decoder's route into its adders. The card-up flags are registered in the control block before the loss edge is formed.

In the whole-device run 13 the monitors' mask write-back was seed 2's worst core path: the mask read, the reset flag and the row's bit went through eight LUT levels into the RAM's write data. We moved the write-back to stage 1 with a bypass for the next access of the same flow, which adds no flip-flops. The next limit was the status scan, whose 24-way pick of a 12-bit count was followed by a zero test into ``scan_valid``, so each count now has a zero flag (24 flip-flops). We ran ``scripts/ooc.sh`` with ``vpkt_monitors`` as top, the core clock at 125 MHz and the card clocks at 150 MHz, on the RTL of 4dff155 with the egress counts already taken off ``vpkt_stat_sync``:

=====  ======================  ======================  ======================
Seed   Before (MHz)            Write-back in stage 1   And the zero flags
=====  ======================  ======================  ======================
1      158.4                   154.5                   163.9
2      149.9                   151.1                   158.9
3      153.8                   160.0                   162.6
4      156.9                   not run                 159.9
=====  ======================  ======================  ======================

The last column uses 2,731 LUT4 and 1,656 flip-flops against 2,666 and 1,632 before. The 165 MHz aim is not reached. On every seed of the last column the worst path now starts at the counter RAM's output, whose 4.26 ns clock-to-output without the output register leaves about 1.8 ns for one LUT and the route into ``s2_ram`` or the byte count. Taking the output register would add a stage, and with it a third forwarded sum.

With the core clock at 165 MHz the whole control block reached 138.7 and 150.6 MHz on seeds 1 and 2 on the RTL of release 1.0. Seed 1 was set by the core decoder's forward of a counter read, from ``commit_busy`` through the refusal decode into the enable of ``mon_addr`` (7.21 ns). With the registered refusal decode and the outcome register it reached 151.8 and 142.6 MHz, and both seeds were set by the monitors' source select into the byte count add. The runs are recorded with the core's own out-of-context runs.

Verification
------------

``tb/unit/ctrl/run.sh`` runs the generator tests (pytest), the regs check on the tree and on a copy with a hand-edited decoder, lint, and the control testbench in Verilator and Icarus. The testbench drives vpkt_resets and vpkt_ctrl with an SPI host at 25 MHz and models of the core (bank load, pending state and COMMIT records) and the scheduler. It covers the first transfer after reset, CS_n raised 20 ns and 5 ns after the last edge, a cut transfer, bad addresses, both table copies, refusal while busy, commit launch and refusal, latched reads of scheduling time, the time base loads and references, holdover, card counts, egress counts from the transmitter itself with an egress reset and a scheduler reset from RESET_CTRL in mid-packet (the four EGRESS counters must add up to the items written), the 48-bit byte count across 2^32, a clear in the same cycle as an increment, reads of each domain in reset, the first access after each reset, a counter read placed in the first cycle after a core reset and in the last cycle of it, a read timeout with the scheduler clock stopped, access flags and a dropped write across a host reset, RESET_HOLD, and the reset lengths in domain cycles. A run with ``+card_phase`` puts the card phase steppers behind CARD_PHASE, steps both cards, and checks that a host reset (core PLL unlock) and a RESET_CTRL core pulse leave CARD_PHASE and the steps as written with no PHASESTEP pulse and no card hold, and that a board reset returns both cards to step 14 with the expected pulse counts. A copy of the decoder that keeps CARD_PHASE on the host reset must fail that run. A run with ``+commit_window`` takes commits across core resets: one taken in a core reset with its record flushed, one pending at the bank load whose taken event comes long before its record, one written in a core reset and shown pending only after the bank load, one refused with the event long before the record, and one lost to a scheduler reset that follows a core reset. Copies of the control unit that clear ``commit_busy`` on a core reset or on the refusal event, or end a flushed commit without the pending test or without the event, must each fail it. A run with a flipped data bit on the wire and each broken copy of the RTL in the script must fail it. One copy holds every answer back 26 core cycles (208 ns) on its way to the port, and each of the five answer budget checks must fail on it. The testbench turns the servo off before it writes STEER_INC.

The time base has its own testbench, ``tb_time_base``, which runs in Verilator with the oscillator 120 ppm off and a 1PPS period of 500 us. It checks the accumulator against a full-width sum in every cycle, so no step other than a load passes, and it carries a scheduler that follows the record rule of the specification. In order it covers host increments with the servo off, lock from power-up, the steady phase at the pin, a 40 ns push of scheduling time trimmed back, a 250 ns gap of the 10 MHz, holdover on the 10 MHz with the oscillator moved during it and the slewed return, a set at the 1PPS, a set between two edges, a missed 1PPS edge, a return a third of a period off, a scheduler reset, a time reset in LOCKED, the servo switched off and on (with the three-period rule), and the servo switched on from a host increment far above the band, whose first sample must be the upper band edge. Its servo log is replayed through the model's servo, which must give every record. ``run.sh`` also builds thirteen copies of the time base with a planted fault each (split carry, synchronizer delay, slew limit, holdover increment, trim sign, a record after a time reset, the set at the 1PPS, the presence timeout, the missed edge, the far return, the short interval, the integral bound, a host increment above the band saturated as one below it) and runs them side by side, and each must fail the testbench or the replay.

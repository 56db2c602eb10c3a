Core timing, out of context
===========================

The core clock runs at 125 MHz, and out of context we aim at 165 MHz, a third above it, because the whole device takes about that much back. On the RTL of d84d846 the core reached 152.3, 152.4, 141.0 and 155.1 MHz on seeds 1 to 4. This record takes the core to 165 MHz on three of the four seeds (round 5).

Every round placed ``vpkt_core`` alone on seeds 1 to 4 side by side, each seed with its own folder, on a copy of ``rtl/core`` taken when the round started:

::

    OOC_DIR=build/ooc/$round/s$seed SEED=$seed CLOCKS="clk=165" scripts/ooc.sh vpkt_core rtl/core/*.v

That is Yosys 0.69 ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 0.11.1 ``--85k --package CABGA381 --speed 8 --out-of-context``. The figures are the routed "Max frequency for clock 'clk'" lines of each seed's ``nextpnr.log``, and the paths are its "Critical path report", which gives one path per seed. ``ooc.sh`` exits with status 1 on every seed, also on those that meet, because nextpnr fails a missed clock and the last ``grep`` of the script finds no "design hierarchy" line in the statistics. The status was therefore not used. Every round passed ``make unit-core`` before it was placed.

Results
-------

======  ==========================================  ======  ======  ======  ======
Round   Change                                      Seed 1  Seed 2  Seed 3  Seed 4
======  ==========================================  ======  ======  ======  ======
base    RTL of d84d846                              152.3   152.4   141.0   155.1
1       store read register, arbiter eligible       132.3   162.3   153.4   161.1
2       builder CRC share and merge staged          156.3   163.9   153.7   162.0
3       merge decoded early, room bounds, unpacker  161.2   162.5   158.4   143.6
4       tag copies, note fields, link spare         145.1   138.2   161.6   160.2
5       handoff port, slot load, clear decode       159.7   165.3   165.3   167.4
6       head stage handoff valid registered         156.9   168.5   153.9   158.4
======  ==========================================  ======  ======  ======  ======

The seeds move by up to 20 MHz between rounds on paths that no change touched, because every change reshuffles the placement. A round was judged by the path that each seed reported and not by its figure alone.

Yosys statistics of the flattened core:

==========  ==========  ==========
Cell        d84d846     Round 5
==========  ==========  ==========
LUT4        11,861      11,908
CCU2C       906         887
TRELLIS_FF  16,559      17,934
DPR16X4     344         344
DP16KD      105         105
==========  ==========  ==========

Most of the 1,375 added flip-flops are the store's registers beside the blocks (864) and the one-hot clears (124). The whole device had 46,785 flip-flops and 80% of its logic cells in run 18, and this core has not been placed in it.

Causes and fixes
----------------

Store read mux (seeds 1, 2 and 4 of the base). The twelve blocks of a store half were spread over the block RAM rows, and the half's 3:1 output mux sat between them::

    routing 5.05 5.77 Net store.partition[0].store.half[0].bank_data[0] (73,70) -> (28,20)

Each block's nine bits are now registered beside the block, gated by a copy of the bank select, and the half's output register ORs three words. The store read takes five cycles and the builder's item pipeline nine.

Commit arbiter (seed 3 of the base). The rings' side copy of an unpacker's commit valid was placed beside the unpacker, and eligibility, the round robin and the turn's enable followed it in five levels (7.09 ns). The rings now register the valid themselves and keep ``eligible`` as a register, computed from the offer, ``held`` and the room of the next cycle, so only the turn and the grant remain in the loop. In round 2 the room compare itself (the ready level's sum) came up on seed 4, and it now reads registered bounds of the level. This arbiter was checked cycle for cycle: with only this change on d84d846 the core unit testbench's basic scenario gave the same ready records and egress words in the same cycles.

Builder pipeline (rounds 1 to 3). The eight-byte CRC share of a word came out six LUT levels deep, the merge of the CRC into a short last word went through a shift by the tail and a subtract, and the sent event's fields took their enable from the take of a job. The share is now the XOR of four registered quarter shares, the merge is decoded a stage early into byte enables and one-hot CRC positions and ORed a stage later, and the sent event is raised a cycle after the take. Each of the two new stages adds a cycle of latency.

Unpacker (rounds 2 and 3). The ring space test added the pending commit before comparing, and the last-word flag compared a selected word count with 1 on load. The space test now compares the used count with N and N - 1, and the counts' "is 1" flags are registered a cycle after the counts. The monitor notes take the flow and drop code from the line's own registers, which hold until the notes have gone. The frame compares of the line waits have their own copy of the line's frame, which also feeds the commit tag.

Head stage, links and handoff (rounds 3 to 6). The head stage's tag compare read ``dec_tag`` and ``head_word`` from across the die, since both also feed the handoff. The match is now an equality test without the subtract, and the head tag has its own register. The builder took its handoff with a combinational pop against the link's output place (6.14 ns of route in round 4), so the valid and the pop are now registered, as the head stage already did for decisions. The header slots load a cycle after their push, from a register. The clear of a line wait is decoded one-hot beside each unpacker. The link's spare place follows the queue's head while empty. Round 5's seed 1 ran from ``head_was_stale`` across the die into the handoff link's credit count and the stage's pending count (6.26 ns)::

    routing 2.81 3.21 Net head.event_valid_DI_D[1] (39,23) -> (76,5)

Round 6 made the handoff valid a register, set on the way into H_DECIDE. It gave the same unit testbench logs cycle for cycle, but three seeds lost 8 to 11 MHz on the tag compare, and the netlist showed why: Yosys had merged the compare's copies of ``dec_tag`` and of the line's frame in the unpacker with their originals, because ``keep`` was on the copy's process alone. Round 6 was taken out, and the two ineffective copies were removed, so the kept RTL is round 5's with the same logic and two registers fewer names.

Latency and checks
------------------

The first egress word of the core unit testbench's basic scenario comes 4 cycles later than on d84d846 (cycle 1,599 against 1,595) with every word the same. That is the handoff port, the store read, the CRC stage and the merge stage. The start-latency budget in the unit notes was brought to those 54 cycles.

On the kept RTL the 14 CI top-level scenarios pass (``python3 scripts/run_top.py --jobs 3 --parallel 3``, 7.6 minutes) and ``make lint`` passes. ``make unit-core`` passed on round 5's RTL, and the basic, resets, drops and restarts scenarios on the kept RTL.

Broken copies of the new logic were run through the core unit testbench, each one failing as it should:

==========================================  ============================================================
Broken copy                                 Result
==========================================  ============================================================
spill word's CRC position off by one        basic: CRC-32 does not match for packet 2
block register gated by the select early    basic: 455 problems, unknown egress words
space test without the pending commit       drops and soak fail, empty slots where packets were due
eligible kept after its own grant           basic: quiesce timeout at cycle 401,476 (stopped at 600 s)
==========================================  ============================================================

Not checked
-----------

- Seed 1 misses the aim by 5.3 MHz on the head stage's staleness path. No seed was placed on the kept RTL itself, which differs from round 5 only by the two removed copies, and a change of names alone can move a seed.
- The core was not placed in the whole device, so the cost of the added flip-flops in a full die is not known.
- Broken copies of the room bounds, the link spare, the sent event, the handoff port, the slot load and the last-word flags were written but not run.
- The retimed logic relies on these rules, written at the logic: a grant implies commit_valid, ready_popped is set only while the level counts the popped record, the job fields and the header sums hold a cycle after a take or push, the word counts are set at least a cycle before S_LOAD, the flow and drop code hold until a line's notes have gone, and spill words come only with tails of 5 to 8 bytes. None of them has an assertion yet.

Release 1.0 RTL
---------------

The core table copy moved its entry fields into block RAM after round 5, so we placed ``vpkt_core`` again on the RTL of release 1.0 (492a571), the same way and at the same 165 MHz. Every seed missed, and all four on one path, the entry fields' block RAMs read without the output register into ``answer_entry``::

    seed 1  clk-to-q  4.26  4.26 Source table_copy.entry_format.0.0.DOB1
            routing   2.50  6.76 Net table_copy.d_entry[63] (73,70) -> (64,32)
    seed 3  clk-to-q  4.26  4.26 Source table_copy.entry_format.0.0.DOB2
            routing   3.03  7.29 Net table_copy.d_entry[64] (84,70) -> (66,27)

======  ===============================================  ======  ======  ======  ======
Round   Change                                           Seed 1  Seed 2  Seed 3  Seed 4
======  ===============================================  ======  ======  ======  ======
base    RTL of 492a571                                   147.8   161.2   137.2   157.3
7       entry fields in table blocks, output registered  149.6   158.3   168.0   157.2
8       flow encoded whole into stage c                  158.4   148.1   160.9   164.4
9       handoff valid as a register of its own           133.7   155.3   149.8   149.5
10      round 8, unpacker byte test ahead of last_word   165.2   164.3   159.8   160.4
======  ===============================================  ======  ======  ======  ======

Round 9 was taken out, and the kept RTL is round 10's. The Yosys statistics of round 10 are 11,628 LUT4, 890 CCU2C, 17,388 TRELLIS_FF, 280 DPR16X4 and 109 DP16KD, against 11,606, 890, 17,464, 280 and 109 for the base. The 76 flip-flops fewer are the old answer register of the entry fields (66) and stage c's group flags (16), less its encoded flow and found flag (6).

Causes and fixes
~~~~~~~~~~~~~~~~

Entry fields (round 7). Each of the four field memories is now a ``vpkt_table_block``, the builder's 512 x 36 block with its read data in the block's output register (0.7 ns clock-to-out against 4.3 ns). The block takes the address in stage c as the inferred memory did, and its registered word takes the place of ``answer_entry``, so the answer keeps its cycle. The block count is the same.

Lookup address (round 8). The blocks sat at the bottom edge, and the flow encode from stage c's group flags went straight into their address pins::

    routing  3.75  6.51 Net table_copy.encoded[0] (44,40) -> (78,82)
    setup    0.17  6.69 Source table_copy.entry_format.ram.ADB5

Stage c now registers the whole encoded flow and a found flag from ``b_match``, and the blocks take their address from that register. Stage d copies them, so the answer fields are the same in every cycle.

Handoff valid (round 9, taken out). Round 8's seeds 1 and 2 ran from ``head_was_stale`` across the die into the handoff link's source end and the head stage's pending count (6.31 and 6.75 ns). A register of its own for the handoff valid, set on the way into H_DECIDE, gave the same unit logs, but the tag compare then ran across the die twice, from ``dec_tag`` beside the handoff link's fetch register to the head's subtract and back to the new register (7.48 ns on seed 1). This is round 6's result again, and the cause is ``dec_tag`` feeding both the compare and ``hand_data``.

Unpacker (round 10). Round 8's seed 3 was an unpacker's ``last_word`` through the byte count select into ``emit_last``, the path of release 1.0's seed 1. The byte test now works out the last-word and the middle-word cases side by side, and ``last_word`` only chooses between them, one gate from the emit.

Round 10's worst paths::

    seed 1  head.dec_tag -> head_match -> head_was_match        1.29 ns logic, 4.76 ns routing
    seed 2  rings.flush_all -> grant -> unpack[1] commit valid   1.29 ns logic, 4.79 ns routing
    seed 3  unpack[3] space_ok -> card link queue read enable   1.29 ns logic, 4.96 ns routing
    seed 4  unpack[0] card link write pointer -> queue pop        1.48 ns logic, 4.76 ns routing

Checks
~~~~~~

Each round kept the core's function cycle for cycle. The core unit testbench's logs (every ready record and egress word with its cycle) of round 10 are the same as those of the base in all eleven scenarios. On the kept RTL with the new core decoder, ``make lint``, ``make regs-check``, ``make unit-core``, ``make unit-ctrl`` and ``make top`` (the 17 CI scenarios, each compared byte and column with the model) passed. ``tb_core_table`` compares every answer's entry fields with the fields written, and a copy that addresses the blocks from stage d, a cycle late, fails it (``cycle 546: answer entry differs from the written fields``).

Control block at 165 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

We placed ``vpkt_ctrl`` out of context with the core clock at 165 MHz and the scheduler, time and SPI clocks at 93.75, 100 and 25 MHz, before and after the core decoder's outcome register and registered refusal decode (``scripts/ooc.sh vpkt_ctrl`` on ``rtl/ctrl``, ``rtl/gen`` and ``rtl/cdc``, with ``CLOCKS="core_clk=165 sched_clk=93.75 time_clk=100 spi_sclk=25"``). The other clocks met on every run.

======  ======================  ======================
Seed    Before (MHz)            After (MHz)
======  ======================  ======================
1       138.7, core decoder     151.8, monitors
2       150.6, monitors         142.6, monitors
======  ======================  ======================

Before, seed 1's worst path was the decoder's forward of a counter read, from ``commit_busy`` through the refusal decode and the forwarding priority into the enable of ``mon_addr``, six LUT levels::

    clk-to-q  0.40  0.40 Source commit_busy_LUT4_D_1_B_TRELLIS_FF_Q.Q
    routing   2.19  7.21 Net core_regs.hit_sched_bus_LUT4_C_D_LUT4_D_1_Z (57,17) -> (23,25)
    setup     0.00  7.21 Source core_regs.mon_addr_TRELLIS_FF_Q_9.CE

After, no decoder path is the worst on either seed. Both are in the monitors (mask unit or host pending into the source select and the byte count add), which this work does not change and whose own 165 MHz miss is recorded in the control notes. The 9 MHz that seed 2 lost lies on that path. In the synthesized netlist the decoder's deepest cone from ``we_q`` went from 7 to 5 LUT levels.

Not checked
~~~~~~~~~~~

- Seeds 2, 3 and 4 of round 10 miss the aim by 0.7, 5.2 and 4.7 MHz, each on a path that no round here touched. The staleness path of round 8 is still open, and the next try is a copy of ``dec_tag`` for the compare, marked ``keep`` on the declaration.
- The core was not placed in the whole device on this RTL.
- The unpacker change was judged on the unit logs alone. No broken copy of it was run.
- The control block still misses 165 MHz out of context, in the monitors. Only one path a seed is reported, so the decoder's own margin behind the monitors is not known.

Table encode split
------------------

The core table's lowest-match encode (``b_match`` into ``c_flow``, 11 LUT levels in stage c) limited the core on the committed seed of run 25. With the encode split over stages a to c (34e006a) we placed ``vpkt_core`` out of context at 165 MHz on seeds 1 and 2 (``scripts/ooc.sh``, as above). The encode is not among the reported paths any more.

======  ============  ===========================================================
Seed    Fmax (MHz)    Worst path
======  ============  ===========================================================
1       162.0         ``unpack[1]``'s input valid into its space test, 4.8 ns of route
2       157.0         the rings' ``flush_all`` into the grant and ``held_next``, 5.1 ns of route
======  ============  ===========================================================

Both paths were among the misses of the earlier rounds. Seeds 3 and 4 were not run on this RTL. In the whole device the core then met on all four seeds of release 1.1.

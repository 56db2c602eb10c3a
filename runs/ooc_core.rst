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

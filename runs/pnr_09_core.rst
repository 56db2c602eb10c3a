Ninth place and route: the core registered at both ends
=======================================================

Run 9 missed the core clock on every seed, on paths that crossed the die between the rings and builder at the store and the far unpackers and monitors (``pnr_08_limiter.rst``). The core was rebuilt so that every core-clock signal between its units is registered at both ends (``doc/units.rst``, Core): credit links (``vpkt_link``) for the card words, decisions, ready records, the head stage's handoffs and the egress words, hop registers beside each unpacker for the table answers, ring views and commits, and a registered copy of the core reset and of the scheduler-down level per unit (``vpkt_reset_copy``). Data registers lost their resets where the specification does not need them cleared.

Every run below used ``scripts/pnr.sh`` (static placer, router2, ``--timing-allow-fail`` to read the misses) on a netlist from ``make synth`` (Yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr 0.11.1).

Run 10
------

RTL of 50972ba with the rebuilt core, before its four-state fixes, and one change to ``cdc_reset_sync``. Run 9's seed 1 had lost the egress on the packet FIFO's read-side reset, which came from a flip-flop in the control block at (74,5) while the FIFO sat at (108,88). That flip-flop was the monitors' egress handshake synchronizer: synthesis had merged the FIFO's own reset synchronizer with it, because both take the same two resets on the egress clock. ``(* keep *)`` on a register does not stop Yosys's ``opt_merge``. On the process it does, which a four-flop test module confirmed (four identical set-reset flops give one ``TRELLIS_FF`` with the attribute on the registers, and four with it on the ``always`` blocks). The synchronizer now carries it on the process, and every other local reset copy in the design already did.

Synthesis gave 40,250 LUT4, 6,378 CCU2C, 1,541 TRELLIS_DPR16X4, 45,373 flip-flops (6,655 more than run 9) and 125 EBR.

==========  ======  ==========  ==========  =================================
Clock       Target  Run 9 s1/s2 Run 10 s1   Run 10 s2
==========  ======  ==========  ==========  =================================
card0_sclk  150     158.2/157.5 162.7       167.8
card1_sclk  150     168.6/154.1 159.1       160.9
card2_sclk  150     164.3/154.2 150.8       165.6
card3_sclk  150     172.1/161.2 120.1       152.6
clk_core    125     87.0/93.9   101.7       93.7
clk_egress  150     139.3/165.6 140.9       155.6
clk_sched   93.75   95.4/76.6   101.9       104.5
clk_time    100     122.3/107.1 129.3       110.2
clk_spi     25      101.5/90.8  92.6        98.2
clk_osc     25      211.2/218.1 235.8       228.3
==========  ======  ==========  ==========  =================================

Seeds 1 and 2 routed (router2 475 s and 460 s) with no hold violation. Seeds 3 and 4 did not route: router2 brought the overused wires down to 15 (seed 3, iteration 102) and 132 (seed 4, iteration 43) and then diverged, to 1,808 and 2,764 overused wires at iterations 198 and 126, where they were stopped. Run 9, with 6,655 fewer flip-flops, routed all four.

The worst paths:

- Core, seed 1: the rings' view read. ``view_flow_q`` drives the select decode of an 8-to-1 read of the ring counts, and the decoded select travels 3.6 ns before four more LUT levels (9.83 ns). Out of context the same path limits the core to 142.4 and 137.0 MHz on seeds 1 and 2 (aim 165).
- Core, seed 2: the host decoder. The bus hits are ORs of up to 24 registered address hits, then ``known``, the refusal and the forwarding enables, nine LUT levels in all into a monitor enable (10.68 ns).
- Card 3, seed 1: the receiver's one reset copy sat at (40,25), pulled toward the card FIFO's core-side reset synchronizer, and reached the lanes at (9,87) through 7.65 ns of route.
- Egress, seed 1: ``column_bytes`` to lane 15's encoder, 3.2 ns of route and four LUT levels.

The core clock moved from 87.0 to 101.7 MHz on seed 1 and stayed at 93.7 on seed 2, where the worst path is now in the host decoder rather than between core units.

Run 11
------

RTL of e90a344 without its deskew change, with the core of run 10 made clean in four-state simulation (the core's unit testbench on Icarus had stalled on a shift by an unknown flow number, which made the rings' counts unknown). Against run 10 it adds a reset copy per card lane, the training and the deskew, a group copy per limiter lane (run 9's seed 2 path), and the decoders' bus hits registered from the address. The decoders' ``known`` was also registered then, as one OR of every address compare.

===========  ======  =========  =========  =========
Clock        Target  Seed 1     Seed 2     Seed 4
===========  ======  =========  =========  =========
card0_sclk   150     156.4      156.0      162.0
card1_sclk   150     167.8      158.2      163.7
card2_sclk   150     164.0      163.9      170.0
card3_sclk   150     152.1      127.4      161.9
clk_core     125     100.6      102.8      86.0
clk_egress   150     145.6      149.0      149.7
clk_sched    93.75   104.5      96.4       101.8
clk_time     100     120.4      111.2      121.5
clk_spi      25      88.7       81.0       105.7
clk_osc      25      227.0      211.3      215.7
===========  ======  =========  =========  =========

Seeds 1, 2 and 4 routed (router2 782, 681 and 701 s) and packed, with no hold violation. Seed 3 diverged again (3,252 overused wires at iteration 68, 4,484 at 86) and was stopped. Synthesis gave 39,999 LUT4, 6,395 CCU2C, 1,541 DPR16X4, 45,563 flip-flops and 125 EBR.

The card clocks met on seeds 1 and 4 with the lane reset copies, and the scheduler on all three. The worst paths:

- Core, seed 1: the head stage's restart flow into the rings' flush compare, 4.2 ns of route and four levels (9.94 ns). Seed 4: the head stage's decision flow through the take hit and the rings' read pointer into the descriptor address, six LUT levels and 10 ns of route (11.63 ns). These are inside the rings and head stage, which the core notes keep together because their loop has no room for a register.
- Core, seed 2: the host decoder again, now before its registers. The registered ``known`` was one OR of about 100 address compares, five levels from the SPI port's address register (9.73 ns). ``known`` is now the OR of the registered bus hits instead.
- Egress, all seeds: the word queue's enables, from ``pop_pending`` and ``queue_count`` through three or four levels into the clock enables of all four 72-bit words (6.7 to 6.9 ns against 6.67). Each word now loads copies of those two registers of its own.
- Card 3, seed 2: a decoder flip-flop of lane 0 placed at (36,68), 3.1 ns from its lane.

Run 12
------

RTL of edf5b93: the core after five out-of-context rounds (views, takes and restarts decoded per flow into registers, the builder's table pair registered twice, the head stage's decision valid registered; 154.0 and 153.2 MHz out of context on seeds 1 and 2, 130.9 and 143.4 on seeds 3 and 4), each egress queue word with its own copies of its shift and load counts, the decoders' ``known`` from the registered bus hits, and the card receiver's deskew fix. Synthesis gave 39,914 LUT4, 6,376 CCU2C, 1,541 DPR16X4, 45,638 flip-flops and 125 EBR.

===========  ======  =========  =========
Clock        Target  Seed 1     Seed 4
===========  ======  =========  =========
card0_sclk   150     162.4      170.9
card1_sclk   150     181.5      162.6
card2_sclk   150     157.8      159.0
card3_sclk   150     153.9      131.0
clk_core     125     104.8      95.8
clk_egress   150     145.6      131.6
clk_sched    93.75   99.6       103.7
clk_time     100     115.9      112.8
clk_spi      25      105.3      98.2
clk_osc      25      199.6      232.3
===========  ======  =========  =========

Seeds 1 and 4 routed (router2 321 and 405 s) and packed, with no hold violation. Seeds 2 and 3 diverged (3,483 overused wires at iteration 49 and 1,205 at 85) and were stopped.

- Core, seed 1: the worst core-clock path is no longer in the core but in the monitors: the row's mask read from distributed RAM, the pick of the row's bit and the card or flow choice, eight levels from ``op_row`` into ``s1_zeroed`` (9.54 ns). The pick now happens a stage later from registered copies of the two masks. Seed 4: the host decoder's forwarding logic after its registered hits, six levels.
- Egress, both seeds: still the word queue's clock enables. The copies sit together, and the enable of each 72-bit word is one LUT placed away from the word, 1.9 and 2.7 ns of route after 2.6 to 2.8 ns from the copies (6.87 and 7.60 ns).
- Card 3, seed 4: a flip-flop of lane 1's 8b/10b decoder placed 34 rows from its lane (7.63 ns), as in run 11's seed 2.

Run 13
------

RTL of 4dcee90: run 12's RTL with the monitors' row bit picked a stage later from registered copies of the flow and card masks. Synthesis gave 39,896 LUT4, 6,376 CCU2C, 1,541 DPR16X4, 45,660 flip-flops and 125 EBR. Six seeds were started side by side, because half of the seeds of runs 10 to 12 had not routed.

===========  ======  =========  =========  =========
Clock        Target  Seed 2     Seed 4     Seed 6
===========  ======  =========  =========  =========
card0_sclk   150     152.4      180.4      176.7
card1_sclk   150     159.3      179.1      169.2
card2_sclk   150     170.1      159.7      165.6
card3_sclk   150     137.5      131.3      138.4
clk_core     125     100.8      102.1      107.0
clk_egress   150     111.8      161.9      137.9
clk_sched    93.75   102.8      102.0      100.1
clk_time     100     116.1      111.6      110.1
clk_spi      25      97.9       105.1      102.8
clk_osc      25      234.4      224.1      216.7
===========  ======  =========  =========  =========

Seeds 2, 4 and 6 routed (router2 217, 228 and 280 s, 15 minutes from the start of placement) and packed, with every net routed and no hold violation. Seeds 1, 3 and 5 diverged as before: their overused wires fell to 1,815, 452 and 1,709 by iterations 16 to 29 and then grew to 28,981, 13,918 and 32,846, where they were stopped. The placement picture is seed 4's (``pnr_09_placement.png``): the scheduler still fills the lower right of the die between the store's block RAM rows and the egress.

The worst paths:

- Core, seed 2: the monitors again, now the mask write-back. ``op_row`` reads the flow mask from distributed RAM, the reset flag is muxed in and the row's bit decoded from ``op_row`` is ORed in before the write, eight levels into the RAM's write data (9.9 ns).
- Core, seed 4: one net, 9.23 ns, from partition 1's read address register at (40,26) to a block RAM at (80,22). A partition's 24 blocks spread over about 40 columns of the block RAM rows, and one address register fed them all.
- Core, seed 6: unpacker 2's ``offset`` into the 64 byte muxes of the cut word, three levels and 8.4 ns of route, because the one 3-bit register drives every mux of the unit.
- Egress, seeds 2 and 6: lane 15's encoder, 6.2 to 7.8 ns of route from ``column_bytes`` at (119,91) to the encoder's first registers 18 rows away. Seed 4, which met: the queue word clock enables (5.24 ns of route).
- Card 3, every seed: the lanes' decoder and training flip-flops placed 20 to 30 rows from their lane at the corner of the die (5.9 to 6.4 ns of route).

The core stays near 100 MHz, now on a different path on each seed, all of them fan-out nets that the placer stretches across a unit rather than a single slow crossing. The next RTL gives each group of four store blocks its own address and write-enable copies, each byte mux of the unpacker its own copy of ``offset``, and the monitors' mask write a one-hot row bit registered with ``op_row``.

Run 14 (not kept)
-----------------

Run 13's RTL with the three fan-out changes above: six copies of each store partition's read and write addresses and write enable, one per group of four blocks (about 550 flip-flops more), eight copies of each unpacker's ``offset``, and the monitors' row bit registered one-hot with ``op_row``. The core's unit testbench passed on it. None of the six seeds routed. Router2 brought the overused wires down to between 64 (seed 6, iteration 61) and 1,481 (seed 5) and then diverged on every seed, to thousands by iteration 50 to 160, where the runs were stopped. The overused wires were not listed before the stop, so the cause is not known; the address copies sit beside the block RAM rows, which are the busiest part of the die in every placement so far. The change was taken out of the RTL, and the next attempt at these three paths should place fewer copies and look at the router's congestion first.

Release 1.2 attempt: the held card columns
==========================================

``make release`` ran from a clean clone of afe3003 with an empty ``build/``. That RTL holds the bring-up function and the card receiver that keeps the last two data columns of every frame until its end column, so that no CRC or pad byte of a short line reaches a DATA word, and the unpacker that counts a CRC error only on a line of the right length. The machine also ran a clean-clone CI of the same commit and, for its first 40 minutes, four seeds of run 31 (the same RTL less the unpacker's one-gate change), which were stopped to make room. The release did not pass.

::

    check            result                      seconds
    synth            pass                            524
    pin-freeze       pass                              0
    ci               pass                           5884
    full             FAIL (timed out)               4185
    long             pass, 1 listed miss            7561
    coverage         FAIL                           5127
    netlist-smoke    pass                           2915
    fourstate        FAIL (elaboration)                6
    seeds            seeds 1 to 3 miss the cards, seed 4 stopped in router1

=================  ==============================================================================
Check              Figures
=================  ==============================================================================
synthesis          42,666 LUT4, 6,850 CCU2C, 937 DPR16X4, 51,845 FF, 199 DP16KD (unit_area.py);
                   66,694 of 83,640 logic cells (79.7%) and 52,261 flip-flops after packing
pin freeze         94 pin, bank and I/O standard lines, none changed since 4d20f39
CI                 27 scenarios (``short_line`` among them) match the model, 20 faults caught and
                   7 proven equivalent, 1,614 crossing endpoints against 91 rows with no fault
full-load run      stopped by its 4,000 s limit, beside four seeds, ``make long`` and coverage
make long          24 scenarios pass; ``cosim`` fails on the bridge model's link test window, the
                   miss that ``tests/known_misses.txt`` lists
coverage           97.64% of 6,095 lines, every file at 90% or more except ``vpkt_reg_bridge.v``
                   (82.6%); the check fails because ``cosim`` fails inside it
netlist smoke      ``basic`` on the synthesized netlist beside the RTL, every output port equal
four-state         Icarus refused the bridge model's link test checker (a bit select after a
                   variable index of a packed array, a task called from a final block)
=================  ==============================================================================

After the release: ``make fourstate`` passed on 99f4126, which rewrites those two constructs and changes no RTL (79 signals, no unknown value, 126 decisions and 102 packets match the model, 811 s). The full-load run's limit is 7,000 s from 1a9be36, and ``make full`` on that commit, whose RTL is afe3003's, passed in 3,062 s: 18,434 decisions and 18,432 packets match the model, worst lateness 1,224 ns, 110,592 burst checks over 96 receivers. The clean-clone CI of afe3003 passed in 49.3 minutes on the loaded machine.

Place and route (run 32)
------------------------

The seeds ran as ``make seeds`` runs them: static placer, router1, the synchronizer locks of ``constraints/sync_place.py``, no allow-fail or allow-unconstrained option. Router1 took 2,601 s on seed 1, 2,596 s on seed 2 and 4,804 s on seed 3. Seed 4 was still in router1 after 8,000 s with about 153,000 arcs left, and was stopped.

===========  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3
===========  ======  ======  ======  ======
card0_sclk   150     117.4*  115.0*  79.9*
card1_sclk   150     123.7*  134.0*  132.9*
card2_sclk   150     169.6   143.4*  152.6
card3_sclk   150     132.4*  129.5*  142.0*
clk_core     125     123.2*  131.0   114.0*
clk_egress   150     172.9   159.7   172.0
clk_sched    93.75   106.5   113.1   101.4
clk_time     100     137.5   116.7   147.9
clk_spi      25      108.3   114.4   108.4
clk_osc      25      181.2   182.0   157.7
===========  ======  ======  ======  ======

No seed has a hold violation. Release 1.1 met every card at 168.8 MHz or more on three seeds, so the bring-up image has lost about a fifth of the card clocks' margin. The worst card paths are card logic placed far from its lanes:

::

    card0_sclk, seed 1: decoder register [52, 62] -> LUT [8, 17] -> register [61, 42]   4.19 + 3.53 ns of route
    card1_sclk, seed 1: receiver symbol [23, 2] -> decoder register [98, 81]              6.62 ns of route
    card3_sclk, seed 2: receiver symbol [3, 51] -> LUT [3, 50] -> decoder register LSR [102, 4]   6.17 ns
    card0_sclk, seed 2: lane map register [61, 5] -> lane map logic [14, 12] -> [61, 5]   2.60 + 2.47 ns
    card0_sclk, seed 3: lane map run_load register [88, 39] -> lane map logic [16, 15] -> [88, 39]   4.38 + 4.18 ns
    card1_sclk, seed 2: parser crc_match -> length check -> hold_pack[1]            8 LUTs, 7.46 ns

The card FIFOs, now in block RAM, were left to the placer, and their two 36-bit halves landed at x 8 to 42 in rows 46, 70 and 82, card 2's two halves 36 rows apart. Card logic that feeds them followed. Single registers with a control set of their own (the decoder register with its LUT-made LSR above) were legalised into far slices, as the known issue on small control sets describes. The core's worst path on seed 1 is the SPI block's bus request, 8.12 ns over 11 LUTs and a carry.

The routed crossing check (``make cdc-routed CDC_SEEDS="1 2"`` after the seeds) finds no Gray skew or held-data fault, and the decision FIFO's read pointer, now bounded at 8 ns, skews by 0.62 and 0.75 ns. It fails on ten first-stage routes of card-clock synchronizers, whose pairs ``sync_place.py`` leaves to the placer, up to 5.97 ns against the 1.33 ns bound (card 3's FIFO read pointer on seed 2).

The busiest routing windows of seed 1 hold the scheduler again, at 1.35 to 1.47 times the mean wire use, beside the upper store row.

Run 33
------

``constraints/card_ram_place.py`` locks each card's two FIFO block RAMs and its lane map block RAM at the left end of the block RAM row nearest its lanes (row 22 for card 1, row 46 for cards 0 and 2, row 82 for card 3). A copy whose pattern finds no FIFO block RAM stops with ``card 1 has 1 block RAMs, not 3``. Run 33 places and routes the same netlist with it on four seeds (a41a902). Router1 took 3,141 s on seed 2, 3,059 s on seed 3 and 3,205 s on seed 4.

===========  ======  ======  ======  ======
Clock        Target  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======
card0_sclk   150     122.2*  149.3*  131.5*
card1_sclk   150     167.1   173.1   167.2
card2_sclk   150     145.4*  132.7*  171.7
card3_sclk   150     104.8*  123.2*  140.2*
clk_core     125     115.8*  115.6*  103.2*
clk_egress   150     200.8   178.4   153.4
clk_sched    93.75   101.8   111.0   97.1
clk_time     100     139.3   153.3   104.1
clk_spi      25      96.2    97.0    93.1
clk_osc      25      146.7   183.2   177.0
===========  ======  ======  ======  ======

Card 1, whose FIFO had been 40 rows from its lanes, now meets on all three seeds, and no seed has a hold violation. The other misses are single registers with a clock enable or a LUT-made reset of their own, legalised far from their logic, and reset paths into such registers:

::

    card3_sclk, seed 4: receiver symbol [10, 89] -> decoder register LSR [98, 44]      5.47 ns of route
    clk_core, seed 4: core reset copy [41, 8] -> LUT [10, 71] -> card 3 FIFO read reset synchronizer LSR [111, 67]   4.45 + 4.39 ns
    card0_sclk, seed 4: lane map handshake register [68, 2] -> LUT [38, 44] -> hold register CE [68, 2]   3.57 + 3.45 ns
    card3_sclk, seed 2: lane map run_load [49, 51] -> [7, 51] -> [7, 78] -> handshake CE [46, 52]   2.26 + 1.79 + 3.12 ns
    clk_core, seed 2: SPI block's address decode into its bus request, 8.64 ns

The block RAM locks are kept in the flow for card 1's gain. The remaining misses need the registers of the receivers' decoders, the lane map and the reset synchronizers to share control sets with their neighbours, or to be placed with them, which is RTL and synthesis work.

Not done
--------

- Seed 4 of run 32 was stopped in router1, so the release's own routed crossing check and PLL phase check did not run; the crossing check ran on seeds 1 and 2 by hand.
- Seed 1 of run 33 was still routing when this record was written.
- The parser's new length check reaches its hold register through eight LUTs on seed 2; registering the residue match with its pad select would shorten it, but that needs a new synthesis and a new round of tests.

Runs 40 and 41: the bring-up image closes on the static placer
==============================================================

Run 37 met every clock on the committed seed only, and run 39 (the heap placer) met every card but missed the core (``runs/pnr_20_control_sets.rst``). The paths that missed were of four kinds, and 8e5cc6b takes each on:

=====================================  ==========================================================================
Change                                 Path it answers
=====================================  ==========================================================================
histogram banks as blocks with their   run 37 seed 4: ``histogram.bank1`` read at 4.10 ns clock-to-out plus
own output register                    4.32 ns of route to ``bank1_q``; the block's register gives 0.7 ns
builder credit sums from registers     run 39 seed 1: ``credit`` through ``issue`` and a six-bit carry chain back
                                       to ``credit`` (8.95 ns); now both sums are formed from registers and
                                       ``issue`` picks one
receiver ``bits_gear``, ``bits_in``    run 37 seeds 3 and 4: these registers, on the lane reset with no logic
and ``window`` without reset           before them, were legalised 40 to 70 columns from their lane
every synchronizer pair locked at      run 37 seed 2: a card 0 FIFO write pointer pair on the core clock, locked
the median of its users                at its trial tile [82, 84], 73 columns from the fetch logic it feeds
=====================================  ==========================================================================

Synthesis of 8e5cc6b gives 43,170 LUT4, 6,848 CCU2C and 51,883 flip-flops (from ``make seeds``' unit table), and folds the enable and synchronous reset of 1,318 registers in control sets of four or fewer into their D logic. Both runs used ``scripts/pnr.sh`` as ``make seeds`` calls it (router1, ``card_ram_place.py`` and ``sync_place.py``, no allow-fail or allow-unconstrained option), eight seeds side by side on one machine with the clean-clone CI, the four-state run and the netlist smoke test. ``sync_place.py`` locked 341 pairs (40 on card clocks) and 79 reset synchronizers on every seed. An asterisk marks a missed clock.

Run 40: the static placer (``make seeds``)
------------------------------------------

The static placer took 1,171 to 1,408 s over the trial and the second pass, and router1 1,602, 2,822, 2,101 and 3,974 s.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     170.9   81.8*   183.1   120.2*
card1_sclk   150     198.1   153.7   187.9   192.1
card2_sclk   150     172.3   197.6   194.6   179.9
card3_sclk   150     168.5   119.3*  174.9   125.8*
clk_core     125     130.7   104.3*  129.6   115.9*
clk_egress   150     154.7   154.9   166.6   165.1
clk_sched    93.75   108.6   100.3   109.0   110.0
clk_time     100     130.3   125.7   116.7   115.0
clk_spi      25      116.2   115.5   119.7   121.3
clk_osc      25      191.6   189.0   195.8   175.3
===========  ======  ======  ======  ======  ======

``make seeds`` passes: the committed seed 1 and seed 3 meet every clock with no hold violation and pack (``committed seed 1: met; other seeds met: seed3``). Seed 1 uses 67,132 of 83,640 logic cells (80.3%), 52,299 flip-flops and 199 of 208 block RAMs. Its worst paths are logic with short routes:

::

    clk_core, seed 1: monitors s2_row [54, 27] -> byte counter RAM -> 24-bit add -> RAM [58, 33]      7.65 ns
    card3_sclk, seed 1: lane map run_load [7, 80] -> load select -> map_go -> run_load [6, 85]         5.93 ns
    clk_egress, seed 1: second_desc [121, 71] -> count_next [120, 39] -> packet FIFO in_flight        6.46 ns

Seeds 2 and 4 still show the static placer's legaliser taking single receiver registers across the die, now the decoder's and, on seed 4, the window without its reset. The core misses are the histogram's compute logic placed away from its block RAM:

::

    card0_sclk, seed 2: decoder code_q [77, 93] -> cofactor LUT [11, 30] -> cofactor3 [79, 91]   5.63 + 5.50 ns
    card0_sclk, seed 4: receiver window [80, 77] -> lane 1 fill logic [18, 21]                   5.29 ns
    clk_core, seed 2: histogram p3_bank [76, 32] -> epoch compare [100, 72] -> [71, 30]          3.08 + 3.28 ns
    clk_core, seed 4: histogram bank 1 block, registered [51, 82] -> add [49, 27]                 0.74 + 4.16 ns

``make cdc-routed`` on the four seeds of run 40: 1,614 crossing endpoints against 91 table rows, no listed miss and no fault. The worst first-stage route on a card clock is 0.75 ns against its 1.33 ns bound (card 2's FIFO read pointer, seed 1), and the decision FIFO's read pointer skews by 0.11, 0.21, 0.47 and 0.26 ns against 8 ns. ``make pll-phase`` passes on seed 1, and its repacked copy with card 1's DPHASE_SOURCE cleared fails as it should.

Run 41: the heap placer
-----------------------

The same netlist with ``PLACER=heap``. HeAP took 750 and 809 s for the trial and 434 and 487 s for the second pass, each pass followed by 520 to 960 s of annealing, and router1 2,912 s on seed 1 and 2,692 s on seed 4. Seeds 2 and 3 were stopped in router1 after about 3,500 s, once run 40 had met, to give the release its cores.

===========  ======  ======  ======
Clock        Target  Seed 1  Seed 4
===========  ======  ======  ======
card0_sclk   150     150.1   159.0
card1_sclk   150     188.1   212.6
card2_sclk   150     153.5   141.6*
card3_sclk   150     193.2   169.4
clk_core     125     114.2*  124.1*
clk_egress   150     178.9   167.3
clk_sched    93.75   116.0   108.2
clk_time     100     144.7   135.4
clk_spi      25      69.9    99.5
clk_osc      25      163.9   143.2
===========  ======  ======  ======

The heap placer still misses the core on both seeds: the core register decoder's reset register reaches the SPI and decoder logic across the die (``ctrl.core_regs.rst`` [61, 52] -> [60, 91] -> [48, 14], 2.15 + 4.20 ns, seed 1), and the histogram's compute logic sits 12 columns and 11 rows from its block (seed 4). The default placer stays static.

Run 42: ``bits_gear`` on the lane reset again
---------------------------------------------

The release of 8e5cc6b failed ``reset_first``, because the card lanes' gearing registers took the link's word in the last cycle of their reset (``runs/release_1_2_second.rst``). ``runs/pnr_21_run42_bits_gear_reset.patch``, applied to 3726a1c, gives ``bits_gear`` its reset again and nothing else; ``make seeds`` on that tree, with the static placer, beside the release's last 30 minutes. Router1 took 2,078, 1,778, 1,791 and 2,124 s.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     169.1   158.0   144.9*  115.6*
card1_sclk   150     194.4   182.1   186.5   177.4
card2_sclk   150     190.8   164.1   198.4   168.7
card3_sclk   150     109.2*  154.4   142.9*  99.2*
clk_core     125     121.4*  129.2   119.0*  124.7*
clk_egress   150     148.3*  184.1   171.9   164.8
clk_sched    93.75   112.2   107.1   106.0   105.0
clk_time     100     120.3   119.1   133.7   120.1
clk_spi      25      100.2   111.9   102.0   98.6
clk_osc      25      179.2   186.8   194.1   168.0
===========  ======  ======  ======  ======  ======

Only seed 2 meets every clock, so ``make seeds`` fails (``committed seed 1: not met; other seeds met: seed2``), and the patch is not applied. Seed 1 misses card 3 on a decoder register legalised 50 columns from its LUT (``code_q`` [63, 45] -> cofactor LUT [13, 85] -> ``cofactor3`` [63, 45], 4.27 + 3.80 ns), the core on the histogram's compute logic 37 rows from its block (3.36 ns of route after the block's 0.74 ns), and the egress at 148.3 MHz on the descriptor count.

Checks on 8e5cc6b
-----------------

=====================  =========================================================================
Check                  Result
=====================  =========================================================================
clean-clone CI         pass in 35.9 minutes with an empty HOME, beside the eight seeds: 27
                       scenarios, 20 faults caught, 7 equivalent
four-state             pass, 79 signals, no unknown value, 126 decisions and 102 packets (1,112 s)
netlist smoke          pass, ``basic`` on the netlist beside the RTL, every port equal (578 s run
                       after a 667 s build)
unit benches           ctrl and ingress pass (also within CI)
=====================  =========================================================================

The release checks of 8e5cc6b, run as ``make release`` on a clean clone, are in ``runs/release_1_2_second.rst``.

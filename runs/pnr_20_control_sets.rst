Runs 34 to 39: small control sets, reset synchronizers and the two-stage decode
===============================================================================

Runs 32 and 33 missed the card clocks and the core because single registers were legalised 40 to 100 columns from their logic, and because the SPI bus address reached the core decoder's hit registers through 11 LUT levels. These runs take the fixes one at a time. Every run used ``scripts/pnr.sh`` as ``make seeds`` calls it (router1, ``card_ram_place.py`` and ``sync_place.py``, no allow-fail or allow-unconstrained option), with the static placer except runs 36 and 39, seeds side by side on one machine. An asterisk marks a missed clock.

Changes
-------

=====================================  ==========================================================================
Change                                 Effect measured
=====================================  ==========================================================================
``scripts/ctrl_sets.py`` in synthesis  1,318 registers in control sets of four or fewer have their enable and
                                       synchronous reset folded into the D logic. Control sets 1,912 to 1,233,
                                       sets of one register 500 to 1, LUT4 42,666 to 43,151 (run 33's RTL)
``cdc_reset_join``                     one reset OR per side of every FIFO and handshake, kept by synthesis
parser residue registers               two LUT levels off the end column's length check
two-stage core decoder                 out of context ``vpkt_ctrl`` 156.3 and 155.6 MHz (143.0 and 132.0 before)
card-clock pairs locked                no first-stage fault on run 35's seeds 3 and 4, against 28 on run 34's four
reset synchronizers locked (run 37)    79 chains of two or three registers, each in one tile
reset copies locked (run 38)           the single registers that load zero under an asynchronous set
=====================================  ==========================================================================

Run 34: folding alone
---------------------

The netlist of run 33's RTL, synthesized with ``ctrl_sets.py``. Router1 took 5,036, 1,963, 2,906 and 3,262 s.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     109.8*  117.8*  163.7   124.4*
card1_sclk   150     179.8   100.1*  169.0   129.4*
card2_sclk   150     145.8*  138.5*  146.3*  115.6*
card3_sclk   150     146.8*  163.5   173.0   123.5*
clk_core     125     107.3*  126.6   114.8*  107.9*
clk_egress   150     167.8   179.1   197.1   174.9
clk_sched    93.75   107.8   103.6   99.9    110.7
clk_time     100     134.6   128.3   128.3   118.1
clk_spi      25      121.9   132.3   123.9   114.9
clk_osc      25      190.3   173.6   149.7   163.7
===========  ======  ======  ======  ======  ======

Seed 3 met three of the four cards for the first time since release 1.1, and seed 2 met the core. The decoder registers no longer appear in the worst paths. What remains are second stages of card-clock synchronizers (``card_fifo.rd_alive_sync`` of cards 1 to 3 at x 80 to 87) and reset synchronizers of the card FIFOs (card 2's write side at x 82 to 87), both left to the placer, and the SPI decode on seed 3 (114.8 MHz). The routed crossing check finds 28 first-stage faults on the four seeds, all on card clocks.

::

    card1_sclk, seed 2: rd_alive_sync second stage [63, 79] -> card 1 FIFO write logic [5, 23]   5.11 ns of route
    card2_sclk, seed 3: wr_reset_sync last stage [82, 83] -> rd_alive_sync reset [4, 13]       6.44 ns
    card0_sclk, seed 4: receiver bits_in [90, 76] -> lane 0 fill logic [5, 28]                 5.52 ns

Run 35: the RTL fixes and the card-clock pairs
----------------------------------------------

e2e9ea8: the reset joins, the parser's registered residue match, the two-stage decoder, and ``sync_place.py`` locking card-clock pairs next to the logic their second stage feeds. Synthesis gives 51,981 flip-flops and folds 1,318 registers. Router1 took 2,435 s on seed 3 and 1,981 s on seed 4.

===========  ======  ======  ======
Clock        Target  Seed 3  Seed 4
===========  ======  ======  ======
card0_sclk   150     95.3*   90.8* 
card1_sclk   150     112.7*  93.3* 
card2_sclk   150     157.2   144.2*
card3_sclk   150     111.1*  113.4*
clk_core     125     81.6*   101.2*
clk_egress   150     174.7   192.4 
clk_sched    93.75   110.1   116.2 
clk_time     100     117.9   144.8 
clk_spi      25      127.6   134.6 
clk_osc      25      189.0   191.2 
===========  ======  ======  ======

Seeds 1 and 2 were still in router1 after 5,000 s and were stopped to make room for runs 37 to 39.

The card-clock pairs now hold their first-stage bound (no fault on seeds 3 and 4), and the SPI decode is gone from the core's paths. The cards got worse. Their worst paths now run through the reset joins into the card FIFOs' reset synchronizers and reset copies, which the placer put at x 80 to 87 while the joins sat by the card:

::

    card0_sclk, seed 3: card_rst [78, 93] -> join [20, 36] -> write-side reset synchronizer [86, 5]   5.15 + 4.14 ns
    clk_core, seed 3: core reset copy [56, 4] -> card 3 read join [16, 72] -> rd_reset [87, 6]        5.11 + 5.72 ns
    card3_sclk, seed 3: decoder code_q [60, 41] -> cofactor LUT [12, 88] -> cofactor register [40, 40]

Run 36: the heap placer
-----------------------

The static placer has no notion of control sets, and its legaliser moves whole groups of registers with a reset of their own to wherever a tile is free. Run 36 placed run 35's netlist with ``PLACER=heap`` on seeds 1 and 2 to see whether HeAP's control-set-aware legaliser keeps them closer. Placement took 730 and 786 s for the trial and about 480 s again. Both seeds were stopped in router1 after about 3,000 s, with 33,000 and 62,000 arcs still overused, to make room for the release checks; run 39 repeats the trial on the final constraints.

Run 37: reset synchronizers locked
----------------------------------

c2fc0d8, the netlist of run 35 (byte-identical, sha256 a87f504c), with ``sync_place.py`` locking each reset synchronizer of two to four registers into one tile next to the logic its last register feeds (79 chains). Router1 took 1,856, 1,604, 2,427 and 3,467 s.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     154.6   135.4*  165.0   111.4*
card1_sclk   150     176.6   180.1   169.2   118.7*
card2_sclk   150     182.3   178.1   189.0   151.3 
card3_sclk   150     168.4   141.0*  131.4*  148.4*
clk_core     125     132.7   113.3*  131.0   118.8*
clk_egress   150     160.5   177.6   174.0   169.3 
clk_sched    93.75   111.4   114.4   107.0   114.3 
clk_time     100     138.0   119.2   113.1   152.8 
clk_spi      25      122.4   110.7   122.0   128.4 
clk_osc      25      191.0   202.1   217.7   193.3 
===========  ======  ======  ======  ======  ======

Seed 1, the committed seed, meets every clock, with no hold violation, and packs. Seeds 2 to 4 miss: seed 3 only card 3 (131.4 MHz), seeds 2 and 4 cards and the core. No FIFO reset path is among the worst paths any more. What is left is of two kinds:

::

    card3_sclk, seed 3: receiver window register [47, 41] -> lane 0 fill logic [10, 85]     3.88 ns of route
    card0_sclk, seed 4: receiver window register [74, 76] -> lane 0 fill logic [5, 25]      5.46 ns
    clk_core, seed 4: histogram block RAM output, unregistered [73, 82] -> bank1_q [69, 29]  4.10 + 4.32 ns
    clk_core, seed 2: card 0 FIFO write pointer synchronizer [82, 84] -> fetch logic [9, 53]  4.51 ns

The receivers' input pipeline (``bits_gear``, ``bits_in``, ``window``, ``decoding_*``) loads on the M input with the lane reset, a control set of about 30 registers a lane, and the legaliser still takes part of it 40 to 70 columns away. The core misses are a block RAM read without its output register and a synchronizer second stage whose users moved in the second placement.

The routed crossing check (``scripts/cdc_check.py`` on all four seeds) finds no fault: every first stage on a card clock is inside its bound (worst 1.01 ns against 1.33 ns, seed 4), and the decision FIFO's read pointer skews by 0.80, 0.36, 0.45 and 0.41 ns against 8 ns. ``make pll-phase`` passes on seed 1.

Run 38: reset copies locked too
-------------------------------

e796af4 also locks every register that loads zero under an asynchronous set (the reset copies, 148 chains in all). Router1 took 1,479 to 2,587 s on seeds 2 to 4.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     94.9*   107.1*  173.8   109.8*
card1_sclk   150     160.0   199.8   145.9*  145.4*
card2_sclk   150     129.8*  148.1*  174.4   183.7 
card3_sclk   150     152.0   124.3*  172.4   112.0*
clk_core     125     131.2   117.6*  119.5*  129.0 
clk_egress   150     157.3   178.8   180.0   192.4 
clk_sched    93.75   94.5    112.6   103.9   109.4 
clk_time     100     137.4   137.2   128.0   161.9 
clk_spi      25      112.1   114.6   110.0   123.8 
clk_osc      25      154.2   175.6   205.5   199.1 
===========  ======  ======  ======  ======  ======

No seed meets, and the card clocks are worse than run 37's on three seeds. The copies drive the reset of a whole card, and pinned at the median of their users they take tiles that the card's own logic needed. The lock was taken out again (5252620), so the flow is run 37's.

Run 39: the heap placer on the final constraints
------------------------------------------------

e796af4 (the reset copies still locked) with ``PLACER=heap`` on seeds 1 to 4. HeAP's legaliser keeps a control set's registers together. Placement took about 13 minutes for the trial and 8 for the second pass, and router1 3,489 s on seed 1 and 3,114 s on seed 2.

===========  ======  ======  ======
Clock        Target  Seed 1  Seed 2
===========  ======  ======  ======
card0_sclk   150     183.4   167.6 
card1_sclk   150     194.3   186.8 
card2_sclk   150     159.3   156.0 
card3_sclk   150     195.3   183.0 
clk_core     125     111.7*  114.8*
clk_egress   150     140.2*  170.9 
clk_sched    93.75   113.6   108.9 
clk_time     100     133.2   149.7 
clk_spi      25      103.7   116.2 
clk_osc      25      153.7   144.4 
===========  ======  ======  ======

Every card meets on both seeds, at 156.0 to 195.3 MHz, with the receivers' pipeline next to its lanes, and no hold violation. The core misses on both, and the egress on seed 1. HeAP spreads the core and the control block further than the static placer:

::

    clk_core, seed 1: builder issue register [84, 76] -> LUT [54, 67] -> carry [95, 78]     1.96 + 2.79 ns of route
    clk_core, seed 2: guard reset copy [58, 75] -> lane map read logic [51, 18] -> commit_passed   3.34 ns
    clk_egress, seed 1: tick [124, 24] -> starting [122, 21] -> [123, 71] -> [124, 45]         2.57 + 1.64 ns

Seeds 3 and 4 were still in router1 after 4,100 s and were stopped there. Runs 40 and 41 shorten the core paths above and take the receivers' input registers off the lane reset (``runs/pnr_21_closure.rst``).

Checks on the final RTL
-----------------------

=====================  =========================================================================
Check                  Result
=====================  =========================================================================
netlist smoke          pass, ``basic`` on e2e9ea8's netlist (the same netlist), every port equal,
                       1,790 s
four-state             pass, 79 signals, no unknown value, 126 decisions and 102 packets (536 s)
planted faults         20 caught, 7 equivalent, 0 failed (F18 to F22 needed the plain reset OR)
unit benches           cdc, ingress, ctrl, core, sched, egress, io and phase pass
clean-clone CI         pass on 5252620 in 25.8 minutes with an empty HOME; 27 scenarios pass, ``reset_first`` and ``commit_lost:1`` with their reset writes
                       placed for the two-stage decoder
make long scenarios   24 pass, ``cosim`` fails on its listed miss, 3,828 s at four simulations
                       at once (e796af4)
full-load run          pass, 18,434 decisions and 18,432 packets match the model, worst lateness
                       1,224 ns, 110,592 burst checks, 2,673 s (e796af4, RTL of e2e9ea8)
=====================  =========================================================================

Not done
--------

- Closure is not met in these runs: the committed seed meets, but none of the three others does. Run 40 meets it (``runs/pnr_21_closure.rst``).
- ``make release`` was not run as one command; its checks ran one by one on the commits named above, and coverage did not run.
- Seeds 1 and 2 of run 35 and both seeds of run 36 were stopped before the end of routing.

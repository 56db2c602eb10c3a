Release 1.1
===========

``make release`` ran from a clean clone of 1557ad8 with an empty ``build/``, the final RTL of the grown image (the 96-receiver limiter, the lateness histogram and the run-time SCLK phase of cards 1 and 3). It synthesizes once, checks the pins against the freeze, runs CI, the four seeds, the full-load run, ``make long``, line coverage, the netlist smoke test and the four-state run side by side, and then the routed crossing check of every seed and the PLL phase setting of the committed seed's image. Every check passed in that one run, and no check listed a miss.

::

    check            result                      seconds
    synth            pass                            423
    pin-freeze       pass                              0
    ci               pass                           4220
    seeds            pass                           8395
    full             pass                           3378
    long             pass                           4825
    coverage         pass                           4215
    netlist-smoke    pass                           2007
    fourstate        pass                            788
    cdc-routed       pass                             83
    pll-phase        pass                             29
    commit 1557ad8f32b22909e13766cb4880e3dc391e532a, 8930 s

=================  ==============================================================================
Check              Figures
=================  ==============================================================================
synthesis          41,291 LUT4, 6,657 CCU2C, 1,225 DPR16X4, 49,262 FF, 187 DP16KD (unit_area.py)
pin freeze         94 pin, bank and I/O standard lines, none changed since 4d20f39
CI                 21 top-level scenarios match the model, 17 faults caught and 7 proven
                   equivalent, 1,677 crossing endpoints against 82 rows with no fault, pack
seeds              committed seed 1 and seeds 2 and 4 meet every clock with hold and pack,
                   seed 3 misses card 3
full-load run      18,432 packets, worst lateness 1,224 ns, 110,592 burst checks over 96
                   receivers, 18,432 histogram updates and both banks match the model
make long          21 scenarios, among them ``idle:1``, ``phase_sweep`` and the four board and
                   core reset scenarios of the histogram and the phase control
coverage           97.50% of 5,683 lines; ``vpkt_reg_bridge.v`` stays at 82.6%
netlist smoke      ``basic`` on the synthesized netlist beside the RTL, every output port equal
four-state         77 signals, no unknown value, 126 decisions and 102 packets match the model
routed crossings   4 seeds against 82 rows, 0 listed misses, 0 faults
PLL phase          DPHASE_SOURCE ENABLED on the PLLs of cards 1 and 3 only, and the copy of the
                   image with card 1's cleared fails
=================  ==============================================================================

The release ran on a machine shared with other work, and CI took 70 minutes inside it against about 19 on its own. Router1 took 1,801 to 2,046 s on seeds 2 to 4 and 6,188 s on seed 1, so the seeds check set the length of the run.

Place and route (run 27)
------------------------

The seeds ran as ``make seeds`` runs them: static placer, router1, the synchronizer locks of ``constraints/sync_place.py`` (235 pairs locked, the 32 on card clocks left to the placer), no allow-fail or allow-unconstrained option. The netlist packs into 66,533 of 83,640 logic cells (79.5%), 49,678 flip-flops and 187 of 208 block RAMs.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     179.1   182.3   200.8   188.2
card1_sclk   150     180.7   176.0   181.2   187.5
card2_sclk   150     204.3   180.4   192.2   182.1
card3_sclk   150     176.9   176.7   136.0*  168.8
clk_core     125     139.1   127.6   143.8   136.2
clk_egress   150     186.0   150.6   162.3   196.9
clk_sched    93.75   105.1   115.0   117.0   114.9
clk_time     100     137.4   136.0   132.1   148.9
clk_spi      25      98.9    96.3    110.5   102.5
clk_osc      25      182.2   188.4   183.8   207.7
===========  ======  ======  ======  ======  ======

::

    committed seed 1: met; other seeds met: seed2, seed4

No seed has a hold violation. The core table's flow encode, split over three stages after runs 25 and 26, is no longer among the worst core paths, and the core rose from 124.3 MHz on seed 1 of run 25 to 139.1. Seed 1's worst core path is now the control block's guard reset copy through the histogram's request into the SPI port's bus request (1.8 ns of logic, 4.5 ns of route). On seed 3, card 3 misses on a register of lane 0's eye training at x 35, y 65, 30 columns from the lane's logic at x 5, y 90 (2.8 and 1.8 ns of route). On seed 2 the egress meets by 0.4% on the packet FIFO's block RAM output at x 64, y 82 into a count at x 98, y 16 (5.0 ns of route). ``release_1_1_placement.png`` is seed 1.

What was not run
----------------

The core out of context at 165 MHz was not run again on the final RTL's seeds 3 and 4. The hand-off documents take their placement figures from seed 1. The core table bench's flush-boundary checks (69c8cfd) came after the release commit and are testbench only, so they ran in CI on later commits, not in this run.

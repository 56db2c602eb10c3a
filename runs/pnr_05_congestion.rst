Fifth and sixth place and route: routing congestion in the scheduler
====================================================================

After the first routed run (``pnr_04_first_routed.rst``) the netlist grew with the core and scheduler fixes. Run 5 took commit dd23edf and run 6 the RTL of commit 66739dc, which synthesized to 39,592 LUT4, 5,378 CCU2C, 934 distributed-RAM cells, 38,499 flip-flops and 122 EBR (57,690 logic cells, 69% of the device). Every run used ``--timing-allow-fail`` and the locked buffer sites.

Runs
----

=====  =====================================  ==============================================================
Run    Placer and router, seeds              Outcome
=====  =====================================  ==============================================================
5      static, router2, seeds 1-3             overuse fell to about 1,200 wires, then grew to 4,000-6,700; stopped after 50-140 iterations
6      static, router2, seeds 1-5             seed 1 reached 38 overused wires at iteration 100, then grew to 1,930; the others grew past 2,000; stopped
6      heap, router2, beta 0.75, 0.7, 0.6     more wire (415,000 to 510,000 against 330,000) and no convergence, overuse 4,300-5,800 after 30-37 iterations; stopped
6      static, router2, seed 7, heatmap       routed after 217 iterations (12 minutes of routing), every net routed, bitstream packed
6      static, router1, seed 6                245,846 of 268,835 arcs still queued after 44 minutes of routing; stopped
=====  =====================================  ==============================================================

A netlist of the run 6 RTL with the core of 513f5ad put back ran on seeds 1 to 3 to test whether the core's changes caused the congestion. It did not converge either (overuse 2,400 to 3,300 wires after 66 to 72 iterations, stopped), so the core is not the cause. Run 4 seeds 2 and 3 with ``--tmg-ripup`` had not converged either, so the first routed bitstream was one seed of four. The heap placer spreads the logic further but does not help, so the congestion is local rather than a matter of overall density.

Where the wires run out
-----------------------

Seed 7 wrote router2's congestion heatmaps, and it is the only run that has them. Overuse was spread over the die for the first 40 iterations and shrank from 930 tiles at iteration 10 to 16 at iteration 40. From iteration 80 on, the few wires still overused (13 tiles or fewer) all lay in one patch of the scheduler, about x 98 to 107 and y 36 to 47, and the nets on them at iteration 80 were the limiter's blocked-flow terms and their inputs:

::

    9  sched.core.limiter.blocked_part ...
    4  sched.core.limiter.mask_next ...
    3  sched.core.param_waddr ...
    2  sched.core.pause_now ...
    2  sched.core.mask_wdata ...

The limiter ANDs each of the 32 flows' 64-bit receiver masks with the 64 conformance bits in one cycle (``blocked_part``, 128 terms of 16 inputs), so the conformance vector fans out to 2,048 LUT inputs and every mask bit has its own register beside it. That is 4,096 mask flip-flops and their terms packed into a small area. It is the densest wiring in the design and the place where the router cannot find room once the netlist grows.

The routed seed
---------------

Seed 7 placed in about 25 minutes and routed after overuse had hovered at one to fourteen wires for over a hundred iterations. The route audit found every net routed, and ``ecppack`` packed the bitstream (placement in ``pnr_06_placement.png``).

=============  ========  ==================  ==================  ===============================================================
Clock          Target    Run 4 (513f5ad)     Run 6 seed 7        Worst path in run 6
=============  ========  ==================  ==================  ===============================================================
clk_core       125.00    68.83               90.16               builder restart flag into an unpacker's fragment byte count (9.1 ns route of 11.1)
clk_sched      93.75     89.58               79.54               mask write flow into the CE of a limiter mask register (11.8 ns route of 12.6)
clk_egress     150.00    121.12              141.92              arm flag into the packet FIFO's in-flight count (6.1 ns route of 7.1)
clk_time       100.00    104.66              133.90              met
card0_sclk     150.00    135.83              169.00              met
card1_sclk     150.00    134.08              185.94              met
card2_sclk     150.00    142.43              162.68              met
card3_sclk     150.00    120.47              151.45              met
=============  ========  ==================  ==================  ===============================================================

The four card clocks and the time clock now meet their targets in the whole device. The scheduler's worst path runs through the congested patch: the mask write reaches its 64 register enables by detours of 7.6 ns.

nextpnr also reported seven hold violations in this run, all on the SPI clock and the oscillator, which run on general routing. The worst is -0.38 ns, from the SPI shift register into the request data register one tile away, where the clock arrives 0.86 ns later at the capturing flip-flop. Run 4 reported none, so the figure depends on the placement. The SPI request register must take its data away from the shift register's edge, or the SPI clock must reach a global.

Next
----

- Compute the blocked flows over several phases of the slot from masks held in distributed RAM, eight flows a cycle, so the AND-OR is a quarter of its size and the mask registers leave the fabric.
- Remove the SPI hold violations (above).
- Remove the asynchronous reset from the limiter's mask copies, which are rebuilt from the flow table after every reset anyway, and from other data registers of the scheduler and core (9,700 and 7,700 flip-flops on general routing).

Fourth place and route: the first routed bitstream
==================================================

This run took the netlist of commit 513f5ad. Synthesis (9 minutes) gave 56,537 logic cells, 37,452 flip-flops, 879 distributed-RAM cells, 122 EBR and 1 multiplier. Seed 1 used the static placer, router2 and the buffer sites of ``constraints/dcc_place.py`` without store regions; it placed in 15 minutes, routed in 7 and packed a bitstream. The route audit found every net routed.

Cause of the earlier router failures
------------------------------------

The third run and a repeat of it on 14cf4ad failed on the first leaf arc of a buffered clock. A test design with a single DCCA and eight flip-flops showed the same failure, so it does not depend on the placement: nextpnr's global router binds the tile's global wire without a pip and leaves the tap to the clock tree, which router2 then checks as ordinary routing (router1 stops on an assertion at the same wire). A net that nextpnr promotes itself carries a global flag and is skipped. The eight buffered clocks in ``vpkt_top`` now carry ``ECP5_IS_GLOBAL``, which sets the same flag, and the test design with eight buffers on the run's DCC sites then routed with router2.

::

    Info:     routing clock net clk_sched using global 0
    ...
    Info:     routing clock net card0_sclk using global 7
    route_audit: all nets routed

Timing
------

=============  ========  =======  ===========================================================
Clock          Target    Seed 1   Worst path
=============  ========  =======  ===========================================================
clk_core       125.00    68.83    monitor host request into the counter row select (12.5 ns route of 14.5)
clk_sched      93.75     89.58    pause flag through a carry chain into the limiter (9.1 ns route of 11.2)
clk_egress     150.00    121.12   egress reset register into the LSR of the output bits (7.6 ns route)
clk_time       100.00    104.66   holdover flag into the register read data (8.1 ns route)
card0_sclk     150.00    135.83   card FIFO write pointer into the LUTRAM write enable
card1_sclk     150.00    134.08   parser pack column into the pack register
card2_sclk     150.00    142.43   parser CRC
card3_sclk     150.00    120.47   card FIFO read pointer decode into the LUTRAM write enable
=============  ========  =======  ===========================================================

Every worst path is mostly routing. The placement picture (``pnr_04_placement.png``) shows why: the scheduler fills the lower right half of the die, and the control unit is split between the top edge and the middle, so its core-clock paths cross 30 rows. Seeds 2 and 3 ran with ``--tmg-ripup`` beside it and were still routing when this was written.

Next run
--------

- Monitors: the counter row select is eight LUT levels after a register on the far side of the die. It is pipelined a cycle.
- Egress: the data registers of the transmitter need no reset, so the reset net no longer reaches the output bits.
- Card FIFO: full and empty are compared in Gray code from registered pointers, so the write enable no longer waits for a Gray-to-binary decode.
- Scheduler: the pause flag is registered before the limiter.

Hold, clock skew and the raw clock paths are not analysed by nextpnr here, as listed in the README.

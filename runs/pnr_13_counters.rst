Thirteenth place and route: exact counters and the control block's reset copies
===============================================================================

Run 19 places and routes the RTL of df586d2. It is run 18's RTL (``pnr_12_closed.rst``) with the control block changes only: the control block and the monitors take core reset copies of their own (``cdc_reset_copy``), the SPI request is a two-bit Gray count, and the card, commit and holdover events cross as Gray counts (``cdc_count_source`` beside each receiver, ``cdc_count_sink`` in the monitors) in place of ``vpkt_stat_sync``. Synthesis gave 66,268 logic cells and 47,099 flip-flops after packing. Seeds 1 to 4 ran side by side as ``make seeds`` runs them.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     193.8   187.2   -       187.1
card1_sclk   150     182.0   187.3   -       178.4
card2_sclk   150     209.4   201.9   -       201.1
card3_sclk   150     184.5   200.6   -       168.4
clk_core     125     112.2   119.5   -       116.0
clk_egress   150     153.9   218.9   -       194.7
===========  ======  ======  ======  ======  ======

Seeds 1, 2 and 4 routed with no hold violation and missed the core. Seed 3 was stopped by hand in router1 once the next RTL was ready, and has no figures. The control block's core reset no longer appears on any seed. Each seed lost the core on a different path that the new netlist's placement stretched across the die:

- Seed 1: the packet FIFO's link-up, from its synchronizer at the egress edge, into the carry chain of the egress item count, which the placer put beside the monitors that read it::

      routing 6.52 6.92 Net egress.fifo_link_up (108,74) -> (31,4)

  The item count now registers the link-up before any logic (48f927b), and the egress unit test with its broken item-count copies passes on it.
- Seed 2: the monitors' row register into the flow mask read, 58 columns away::

      routing 2.55 2.95 Net ctrl.monitors.mask_flow[3] (32,15) -> (90,15)

  The mask read now has a copy of the row of its own (c9c5a95).
- Seed 4: the builder's packet queue read pointer through its empty flag and the egress link's pop into the link's give-back (8.62 ns, 6.97 of route). This is a handshake between two core units, and no change was made for it.

Run 20 and the release run carry these fixes together with the core's own timing work and the table memories.

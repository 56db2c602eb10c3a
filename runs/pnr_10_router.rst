Tenth place and route: router1 against router2
==============================================

Runs 10 to 14 lost half their seeds in router2, which brought the overused wires down to tens or hundreds and then let them grow to thousands (``pnr_09_core.rst``). Run 15 looked at why on the netlist of run 13 (RTL of 4dcee90, synthesized again on this machine with the same figures: 39,896 LUT4, 6,376 CCU2C, 1,541 DPR16X4, 45,660 flip-flops, 125 EBR), and then routed the same placements with router1.

Router2's congestion
--------------------

Seed 1 (diverged in run 13) and seed 4 (routed) were run with ``--router2-heatmap``. Seed 1 does not spread its overuse. From iteration 16 on, three quarters of the overused wires lie in one window of about 24 by 16 tiles at x 12 to 35, y 80 to 95, around the block RAM row at y 82 in the lower left of the die, and the nets that hold them are the rings' view and pick nets, ``core.hand_flush`` and the sixteen low bits of the builder's table write data (``core.copy_wdata``). The count fell to 1,815 at iteration 16, then rose to 2,289 by iteration 30 and 5,797 by iteration 59, where the run was stopped. Seed 4's overuse was spread over the die and cleared at iteration 111 (router2 399 s). ``--router2-alt-weights`` on seed 1 stalled near 1,000 overused wires at iteration 200 and was stopped.

The rings keep every flow's pointers and counts in flip-flops with wide read muxes, and the static placer packs them at full density next to the block RAMs, where fewer routing tracks reach the fabric. Router2 keeps raising the cost of those wires without moving the nets that do not fit.

Router1
-------

Router1 is nextpnr's default router for the ECP5 and rips up by timing criticality. It routed all six placements of run 13's netlist, seeds 1, 3 and 5 included, with every net routed (``route_audit``), no hold violation and every bitstream packed. Routing took 706 to 1,016 s per seed with the machine loaded, against 217 to 400 s for router2 on the seeds it routed, so a seed now takes about 30 minutes from the start of placement.

===========  ======  ======  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6
===========  ======  ======  ======  ======  ======  ======  ======
card0_sclk   150     184.0   180.6   168.8   194.2   192.8   190.8
card1_sclk   150     197.4   178.7   172.0   188.0   184.7   187.9
card2_sclk   150     187.5   183.7   183.0   182.7   188.2   186.3
card3_sclk   150     178.6   164.2   172.1   142.9   174.9   170.1
clk_core     125     133.2   109.3   113.5   135.3   108.0   117.8
clk_egress   150     155.5   135.1   168.7   180.4   182.1   159.0
clk_sched    93.75   120.4   117.6   108.6   115.5   125.2   126.3
clk_time     100     139.6   147.1   159.8   136.3   142.6   127.3
clk_spi      25      133.4   110.3   120.9   113.2   111.4   115.4
clk_osc      25      223.1   264.9   255.8   256.0   244.6   237.5
===========  ======  ======  ======  ======  ======  ======  ======

Seed 4 of router2 in run 13 gave 131.3 MHz on card 3, 102.1 on the core and 161.9 on the egress. The same placement under router1 gives 142.9, 135.3 and 180.4. Seed 1 meets every clock, the first seed to do so. ``scripts/pnr.sh`` now uses router1 unless ``ROUTER`` says otherwise.

The worst paths of the seeds that miss:

- Core, seeds 2 and 6: the monitors' mask write-back, ``op_row`` through the flow mask read and the row's bit into the distributed RAM's write data (9.15 and 8.49 ns). Seed 1's worst core path is the same, at 7.51 ns.
- Core, seed 5: the head stage's decision flow through the take hit into the rings' descriptor address (9.26 ns). Seed 4's worst core path is the same, at 7.39 ns.
- Core, seed 3: ``card_up`` from card 1's receiver at (21,16) into the monitors' count adders at (72,28) and their carry chain at (72,85). The loss flag is formed from ``card_up`` without a register in the control block.
- Egress, seeds 1 and 6: the egress side of the monitors' counter crossing (``vpkt_stat_sync``) sits in the control block at x 36 to 38, 70 columns from the transmitter's event flip-flops. Seed 2: ``column_bytes`` to lane 15's encoder (7.40 ns).
- Card 3, seed 4: lane 0's symbol register at (2,93) through three levels of the 8b/10b decoder into the reset input of a flip-flop at (24,65) (5.78 ns of route). Seed 2's worst card 3 path is the card side of the monitors' counter crossing, also placed in the control block.

The six runs above used ``--timing-allow-fail`` to read the misses. Seed 1 was then run again without it, as ``make pnr`` runs it: nextpnr finished normally with the same figures, every net routed, no hold violation, and the bitstream packed. ``pnr_10_placement.png`` is that run's placement. The sign-off needs a second seed of four to meet every clock as well, and none of seeds 2 to 4 does on this RTL.

Run 16
------

RTL of 6f39ee7: run 15's RTL with the exact EGRESS.LOST count (``cdc_item_count`` beside the packet FIFO, which takes the egress counts off ``vpkt_stat_sync``), the monitors' flow-mask write-back a stage earlier with a zero flag per status count, and the card-up flags registered in the control block. Synthesis gave 40,087 LUT4, 6,384 CCU2C, 1,541 DPR16X4, 45,740 flip-flops and 125 EBR. Seeds 1 to 4 ran with router1 and without ``--timing-allow-fail``, as ``make seeds`` runs them (router1 503 to 521 s).

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     134.4   174.0   186.4   186.9
card1_sclk   150     144.8   181.5   193.4   187.6
card2_sclk   150     180.7   188.0   176.7   167.3
card3_sclk   150     170.1   184.1   158.4   187.4
clk_core     125     129.4   122.6   127.6   115.8
clk_egress   150     175.8   174.7   161.4   183.3
clk_sched    93.75   113.0   116.4   132.5   124.7
clk_time     100     126.4   133.7   158.4   149.0
clk_spi      25      130.5   125.9   124.9   113.2
clk_osc      25      248.6   240.3   253.7   255.2
===========  ======  ======  ======  ======  ======

Every seed routed with no hold violation. Seed 3 met every clock and packed. Seeds 1, 2 and 4 stopped on their misses, as the sign-off flow should. The egress met on all four seeds now that its counts no longer cross in the control block.

- Cards 0 and 1, seed 1: both misses are on the card side of the monitors' counter crossings, which the placer put with the monitors in the lower right. Card 0's parser event at (27,55) reached the crossing's count adders at (85,90) with 4.47 ns of route, and card 1's reset reached the crossing's reset synchronizer at (97,86) with 5.59 ns.
- Core, seed 1: the card clear from the host decoder at (58,31) into the monitors' count scan and adders at (76,88) to (100,93), 3.55 ns of route and four levels.
- Core, seed 2: the host decoder's scheduler bus hit through the reset block's hold-length enable, seven levels.
- Core, seed 4: the head stage's decision flow through the take hit into the rings' descriptor address, nine levels (8.64 ns), as on seeds 4 and 5 of run 15.

The next RTL registers each crossing's events twice on arrival and gives the count scan and the row pipeline their own registered copy of the card clear.

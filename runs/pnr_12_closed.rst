Twelfth place and route: the closed RTL
=======================================

Run 18 places and routes the RTL of d84d846, which is run 17's RTL (``pnr_11_signoff.rst``) with the core changes below. It is the round whose figures the README gives.

- Each store partition is cut by data bits into two halves of 12 blocks, each with its own registered read and write ports and bank write enables decoded before their registers, so no address or enable net spans a partition (31 flip-flops per partition). Run 13's seed 4 had lost the core on one partition's read address driving 24 blocks over 40 columns.
- Each of the eight byte muxes of an unpacker has its own copy of ``offset``, registered a cycle late, which is exact because ``offset`` changes only on an emit and emits are at least two cycles apart.
- The builder's table copy uses the block RAM's output register (``vpkt_table_block``) with the same four-cycle latency, its header sum is one add per stage, and each header slot shifts down as its words are issued.
- The head stage registers its flow one-hot, and the take hit and the ring read pointer are picked from it by AND-OR. This is the path from ``dec_flow`` into the rings' descriptor address that limited the core on seeds 2, 3 and 4 of run 17.
- ``vpkt_reset_copy`` gives each copy its own process. Synthesis had merged the rings' four flush copies into one flip-flop.

Out of context the core gave 152.3, 152.4, 141.0 and 155.1 MHz on seeds 1 to 4 (165 aimed), against 147.2, 152.4 and 149.3 for the previous core on seeds 1 to 3 on this machine. The core's unit testbench, the store and table block checks against their synthesized netlists, and the 14 CI scenarios pass on it.

``scripts/unit_area.py`` on the netlist:

::

    Unit                                   LUT4  CCU2C  DPR16  LUTpos    est     FF  EBR  est MULT  est
    Ingress link receiver (4)              7267    244    336    9099   6400   5255    0    4    0    0
    Line unpacker, fragment writer (4)     3738    408     72    4842  10400   5600    0    0    0    0
    Fragment store and rings               4054    288     42    4798   2400   2849  103   96    0    0
    Receiver burst limiter                 2313    720    544    5929   3500   4424    0    4    0    0
    Timing wheel and scheduler             9483   2716    258   15947   8000  10820   14   10    1    6
    Packet builder, checksums, CRC         2575    176     36    3071   6500   3228    2    4    0    0
    Egress transmitter                     1705     92      0    1889   5000   1699    4    4    0    0
    Flow monitors                          2740    301     59    3578   3000   1700    2    6    0    0
    Time base, SPI port, flow tables       6008   1393    194    9570   3800  10894    0    6    0    2
    Clocks, resets, I/O                     281     73      0     427      0    316    0    0    0    0
    Total                                 40164   6411   1541   59150  49000  46785  125  134    1    8

nextpnr packed it into 66,658 of 83,640 logic cells (80%). Seeds 1 to 4 ran side by side with ``scripts/pnr.sh`` as ``make seeds`` runs it (static placer, router1, no allow-fail option), beside the full-load run and ``make long``.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     189.9   189.5   179.3   185.0
card1_sclk   150     194.1   193.0   183.6   179.0
card2_sclk   150     179.4   194.8   181.2   169.5
card3_sclk   150     174.1   168.7   171.3   174.1
clk_core     125     140.1   124.2   143.2   127.4
clk_egress   150     209.2   179.4   199.4   180.6
clk_sched    93.75   118.5   127.8   118.3   121.9
clk_time     100     143.9   139.0   157.6   125.6
clk_spi      25      114.8   116.2   109.2   106.9
clk_osc      25      255.8   216.6   237.0   255.3
===========  ======  ======  ======  ======  ======

Seeds 1, 3 and 4 routed every net with no hold violation, put each clock buffer on the global that ``constraints/dcc_place.py`` expects, met every clock and packed. Router1 took 693, 766 and 1,532 s on them. Seed 2 routed every net with no hold violation but missed the core by 0.9 MHz (124.2) and stopped on it, after router1 took 4,820 s, three times the other seeds, to clear its congestion. Its worst core path is a card's registered core reset at the card into the clock enable of the SPI port's bus request in the control block, 6.76 ns of route.

::

    committed seed 1: met; other seeds met: seed3, seed4

The worst paths of the three seeds that met:

- Core: seed 1 in the monitors (``host_pending`` into ``op_row``, 7.13 ns), seed 3 a card's registered core reset into the SPI port's bus request (6.98 ns), seed 4 the builder's ``at_last`` into the clock enable of ``cur_left`` with 6.91 ns of route (7.85 ns). The head stage's path into the rings no longer appears.
- Card 3: seed 3 a lane's ``bits_in`` into the training's realign enable, seed 4 the receiver's reset copy into its card reset synchronizer (4.88 ns of route), and seed 1 the card side of the monitors' counter crossing.
- Egress: ``second_desc`` into ``need_second`` inside the transmitter on seeds 1 and 3.

``pnr_12_placement.png`` is seed 1.

Not checked: hold and setup were read from nextpnr's own timing, which treats the global clock networks as ideal. The core's worst path differs on every seed, and seed 4's core margin is 2%.

Eleventh place and route: two seeds of four meet every clock
============================================================

Run 17 is the first round that passes the sign-off rule: the committed seed and at least one of three others meet every clock, hold too, with no allow-fail or allow-unconstrained option.

RTL of a318258. Against run 16 (``pnr_10_router.rst``) it adds three changes:

- The card receivers register each lane's bits twice after the gearing, the 8b/10b decoder has a third stage and forms the /A/, /S/, /T/ and comma flags in the lane, and deskew and training take those flags with no logic in front. Out of context the receiver went from 176.6 to 201.2 MHz on seeds 1 to 4 to 203.8 to 227.3 MHz, for 156 flip-flops per card and two card cycles of latency.
- The egress encoders register their character on arrival and look up the codes of both disparities a cycle later, each quarter of each queue word has its own pop and count copies, and the tick terms are registered a cycle early. The column path keeps its length. Before the counter change was merged, an equivalence run of the retimed transmitter against that of 4dff155 (``tb/unit/egress/equiv.sh``, 1,000,000 cycles on each of four seeds) found no difference, and after the merge the egress unit test passes with every broken copy caught. Out of context the egress reaches 199.6 to 216.3 MHz.
- The monitors take the card clear through a register for the count scan and one for the row pipeline, and every counter crossing registers its events twice on arrival.

Synthesis gave 40,031 LUT4, 6,400 CCU2C, 1,541 DPR16X4, 46,468 flip-flops and 125 EBR (``scripts/unit_area.py``), and nextpnr packed them into 66,495 of 83,640 logic cells (79%). Seeds 1 to 4 ran side by side with ``scripts/pnr.sh`` as ``make seeds`` runs it (static placer, router1, no allow-fail). Router1 took 559 to 686 s per seed.

``scripts/unit_area.py`` on that netlist, against the requirements' estimates (LUT positions count a CCU2C as two LUT4 and a DPR16X4 as four; cells are counted where their output net's name puts them):

::

    Unit                                   LUT4  CCU2C  DPR16  LUTpos    est     FF  EBR  est MULT  est
    Ingress link receiver (4)              7253    244    336    9085   6400   5255    0    4    0    0
    Line unpacker, fragment writer (4)     3560    408     72    4664  10400   5498    0    0    0    0
    Fragment store and rings               3985    288     42    4729   2400   2726  103   96    0    0
    Receiver burst limiter                 2311    720    544    5927   3500   4425    0    4    0    0
    Timing wheel and scheduler             9485   2716    258   15949   8000  10819   14   10    1    6
    Packet builder, checksums, CRC         2588    149     36    3030   6500   3148    2    4    0    0
    Egress transmitter                     1706     92      0    1890   5000   1699    4    4    0    0
    Flow monitors                          2727    301     59    3565   3000   1701    2    6    0    0
    Time base, SPI port, flow tables       6088   1409    194    9682   3800  10866    0    6    0    2
    Clocks, resets, I/O                     328     73      0     474      0    331    0    0    0    0
    Total                                 40031   6400   1541   58995  49000  46468  125  134    1    8

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     185.4   192.2   167.2   179.3
card1_sclk   150     183.5   189.5   188.5   185.7
card2_sclk   150     178.4   177.5   167.1   176.6
card3_sclk   150     177.2   141.4   171.3   185.1
clk_core     125     132.8   119.6   124.8   130.6
clk_egress   150     190.5   190.4   211.7   189.4
clk_sched    93.75   135.8   124.4   114.6   111.6
clk_time     100     144.3   143.2   153.1   137.7
clk_spi      25      112.4   112.3   116.7   107.7
clk_osc      25      253.9   272.3   246.4   237.8
===========  ======  ======  ======  ======  ======

Every seed routed every net with no hold violation, and each clock buffer sat on the global that ``constraints/dcc_place.py`` expects. Seeds 1 and 4 met every clock and their bitstreams packed. Seeds 2 and 3 stopped on their misses.

::

    committed seed 1: met; other seeds met: seed4

The worst paths:

- Core, seeds 2, 3 and 4: the head stage's decision flow (``dec_flow``) through the take hit and the ring read pointer into the rings' descriptor address, eight levels and 6.4 to 6.5 ns of route (8.36 ns on seed 2, 8.01 ns on seed 3). This loop between the head stage and the rings has no room for a register in the present structure. Seed 1's worst core path is in unpacker 2 (``last_word`` into ``emit_last``, 7.53 ns).
- Card 3, seed 2: the deskew's column valid, five levels with 5.78 ns of route.
- The egress met on every seed with at least 39 MHz in hand, against 111.8 to 161.9 in run 13.

``pnr_11_placement.png`` is seed 1. The scheduler still fills the right half of the die below the control block, the builder sits beside the store's upper block RAM rows, and the rings and unpackers fill the lower left.

Not checked: the spread over seeds is wide (core 119.6 to 132.8 MHz), so a change anywhere in the netlist can move a seed across the line. The figures hold for this netlist only.

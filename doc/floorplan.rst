Floorplan
=========

The image is placed without regions. The pins fix the ends of the data path. The card receivers sit at the left edge beside their banks, the egress transmitter at the right edge beside banks 2 and 3, and the control block under the host and timing pins on the top edge. Between them nextpnr's static placer spreads the core and the scheduler, and the fragment store lands wherever the placer puts its 96 block RAMs. Everything below is from run 18, seed 1 (``runs/pnr_12_closed.rst``), whose placement picture is ``runs/pnr_12_placement.png`` and whose cell positions are in that run's ``placement.csv``.

The 85F grid runs from x 0 to 126 and y 0 to 95, with y 0 on the top edge, as in the picture. The four block RAM rows are at y 22, 46, 70 and 82, each with 52 blocks.

Units
-----

Cell counts are the placed logic cells of each unit (LUT, flip-flop and distributed-RAM cells). The ranges hold the middle 80% of a unit's cells, and the median is in parentheses.

=================  ======  ======================  ======================  ==================================================
Unit               Cells   x                       y                       Where
=================  ======  ======================  ======================  ==================================================
card 0             3,836   3 to 18 (9)             14 to 31 (23)           left edge, beside bank 7 rows 41 to 44
card 1             3,841   5 to 29 (17)            3 to 24 (9)             upper left corner, beside bank 7 rows 11 to 14
card 2             3,849   3 to 18 (8)             37 to 56 (48)           left edge, beside bank 6 rows 47 to 50
card 3             3,836   9 to 49 (41)            76 to 93 (88)           along the bottom edge, 9 to 49 columns from its
                                                                           pins at bank 6 rows 89 to 92
unpackers          10,658  18 to 44 (31)           31 to 72 (54)           left of centre, between the cards and the store
store              1,388   20 to 64 (44)           23 to 71 (46)           control logic of the partitions, along the RAMs
builder            6,409   29 to 65 (46)           12 to 79 (44)           a band down the middle
core other         14,283  6 to 50 (23)            29 to 87 (68)           rings, tables and links, lower left
scheduler          39,541  55 to 114 (81)          33 to 88 (62)           the right half below the control block
egress             5,576   107 to 123 (117)        24 to 50 (37)           right edge, beside bank 2
control            18,708  48 to 113 (87)          4 to 30 (14)            top right, under banks 0 and 1
=================  ======  ======================  ======================  ==================================================

The scheduler, with its limiter, is the largest unit and fills most of the right half. It lies across the core's path from the store to the egress, so the builder's packet words cross it on their way to the egress FIFO. Card 3's receiver spreads along the bottom edge, up to 49 columns from its pins. On seeds 3 and 4 of run 18 its worst paths run from a lane's input register into the training and from the receiver's reset copy into its card reset synchronizer, both still inside 150 MHz.

Block RAM
---------

The image uses 125 of 208 block RAMs. Without regions the placer spreads the store over all four rows, and the split changes with the seed:

===========  ======  ======  ======  ======
Row (y)      Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======
22           33      30      42      24
46           28      24      33      31
70           20      18      13      20
82           15      24      8       21
===========  ======  ======  ======  ======

On seed 1 the store's blocks lie between x 4 and 87. Each partition half registers its own read and write ports (run 18's change), so no address or enable net spans a partition, and a half's blocks may sit up to about 50 columns from its output register. That read mux is one of the limits of the core out of context.

The other 29 blocks on seed 1:

==================================  ====  ==============
Unit                                EBR   Row and x
==================================  ====  ==============
scheduler (wheel, tables, records)  14    y 70, x 69 to 96 (12), y 82, x 100 and 102
core rings and descriptors          7     y 46, x 28 to 53 (6), y 70, x 31
egress packet FIFO                  4     y 46, x 107 to 114
builder table copy                  2     y 22, x 28 and 31
monitor counters                    2     y 22, x 75 and 80
==================================  ====  ==============

The placement dump groups cells by unit only, so which partition a store block belongs to is not recorded.

Clock resources
---------------

==============  ==========================  ================================================
Resource        Site                        Use
==============  ==========================  ================================================
PLL UR          X125/Y4/EHXPLL_UR           core and scheduler clocks, reference on pin B12
PLL LR          X124/Y94/EHXPLL_LR          egress and time clocks
PLL UL          X1/Y4/EHXPLL_UL             card 1
PLL LL          X2/Y94/EHXPLL_LL            card 3
DCCA, top       X67/Y0/TDCC0, 1, 2, 3, 5    clk_core, clk_osc, clk_spi, card1_sclk, clk_sched
DCCA, left      X3/Y46/LDCC1, 4, 6          card2_sclk, card0_sclk, card3_sclk
DCCA, right     X123/Y46/RDCC4, 6           clk_egress, clk_time
CLKDIVF         X0/Y46 (CLKDIV0, 1),        cards 0 and 2, egress
                X126/Y46 (CLKDIV0)
==============  ==========================  ================================================

The PLL sites are fixed by ``BEL`` attributes. ``constraints/dcc_place.py`` puts each DCCA on the free site with the shortest route from its clock's driver (three pips for most, five for the oscillator). The SPI clock pin has no short route to any DCC, so its buffer takes the nearest one, two tiles away. The global numbers are in the clock and reset plan.

Why no regions
--------------

We tried two kinds of region and use neither:

- Regions on logic cells cannot be legalised. The packer puts LUTs and flip-flops of different units into shared slices before placement, so a slice can end up in two regions that contradict each other, and the placer stops (run 3).
- Regions on the store's block RAMs alone (``constraints/floorplan.py``, 24 blocks to each half row of the two middle rows) kept the static placer's refinement running for over an hour without reaching the router (run 3).

``VPKT_FLOORPLAN=1`` still applies the block RAM regions, for a later attempt. Instead of regions, the RTL registers every signal between core units at both ends, gives each unit its own reset copy, and registers the card receiver's inputs twice, so that the placer can stretch a boundary without breaking timing.

Closing again after a change
----------------------------

The pins and the clock plan stay as they are. After any change to the RTL:

#. Run ``make seeds``. It synthesizes, then places and routes seeds 1 to 4 side by side with the static placer and router1, packs each bitstream, prints the resources of every unit and every seed's Fmax and hold, and fails unless seed 1 and one other meet every clock. Router1 took 12 to 26 minutes a seed in run 18, and 80 minutes on the congested seed 2. Each seed takes one core.
#. Check in each seed folder of ``build/pnr``: ``summary.txt`` (Fmax and hold per clock), ``globals_routed.txt`` against ``globals_expected.txt`` (the run fails on a difference), the ``route_audit`` lines of ``stdout.txt`` (no unrouted net, the edge clock and PLL reference routes, the worst gearing routes) and the router's time.
#. Read the worst paths in ``report.json``, one per clock pair, and ``placement.png``. A path that starts at a reset or a flag used by a far unit is fixed by a registered copy beside that unit. A path across a unit boundary is fixed by a register at each end. A long path inside one unit means the unit was spread, and its logic depth is the thing to cut.
#. Compare the unit areas that ``scripts/unit_area.py`` prints with run 18's. The image is at 80% of the logic cells, and growth in the scheduler pushes the store and the builder further apart.
#. Keep router1. Router2 diverged on about half the placements of runs 10 to 14, around the block RAM row at y 82 (``runs/pnr_10_router.rst``).
#. Record the round in ``runs/`` with its figures, including seeds that missed.

The planned growth (a 96-receiver limiter and a per-flow lateness histogram) adds logic and a few block RAMs to the scheduler and the monitors. 83 block RAMs are free. Today three clocks need one of globals 0 to 7 (core, egress and scheduler), so up to five more clocks can take block RAM or multipliers before ``dcc_place.py`` stops the run.

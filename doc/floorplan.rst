Floorplan
=========

The image is placed without regions. The pins fix the ends of the data path. The card receivers sit at the left edge beside their banks, the egress transmitter at the right edge beside banks 2 and 3, and the control block under the host and timing pins on the top edge. Between them nextpnr's static placer spreads the core and the scheduler, and the fragment store lands wherever the placer puts its 96 block RAMs. Before placement the PLLs and the clock buffers are fixed, ``constraints/card_ram_place.py`` locks each card's two FIFO block RAMs and its lane map block RAM at the left end of the block RAM row nearest its lanes (row 22 for card 1, row 46 for cards 0 and 2, row 82 for card 3), and ``constraints/sync_place.py`` locks each synchronizer pair into one slice, and each reset synchronizer into one tile, next to the logic that it feeds in a trial placement.

The bring-up image meets every clock on seeds 1 and 3 of run 40 on 8e5cc6b (``runs/pnr_21_closure.rst``, ``runs/pnr_21_placement.png``), but the tables below have not been printed again from that run. Everything below is the grown image (limiter at 96 receivers, lateness histogram, run-time SCLK phase of cards 1 and 3) as placed and routed on seed 1, the committed seed, of run 27, the release 1.1 run on 1557ad8. That seed met every clock with no hold violation. ``scripts/floorplan_report.py`` prints every table here from the seed folder (``placement.csv``, ``routed.json.gz``, ``report.json`` and ``route_delays.json``), and ``runs/release_1_1_placement.png`` is the picture. Figures quoted for release 1.0 are those of run 18, seed 1, from which this note was first written.

The 85F grid runs from x 0 to 126 and y 0 to 95, with y 0 on the top edge, as in the picture. The four block RAM rows are at y 22, 46, 70 and 82, each with 52 blocks.

Units
-----

Cell counts are the placed cells of each unit in ``placement.csv``, nearly all of them logic cells (LUT, flip-flop and distributed-RAM cells), with each block RAM counted once. The script checks the counts against the routed netlist cell by cell. The ranges hold the middle 80% of a unit's cells, and the median is in parentheses.

=================  ======  ======================  ======================  ==================================================
Unit               Cells   x                       y                       Where
=================  ======  ======================  ======================  ==================================================
card 0             3,988   3 to 24 (13)            19 to 37 (27)           left edge, above its pins at bank 7 rows 41 to 44
card 1             3,991   5 to 28 (17)            8 to 25 (15)            left edge, around its pins at bank 7 rows 11 to
                                                                           14
card 2             3,995   3 to 14 (7)             35 to 57 (45)           left edge, around its pins at bank 6 rows 47 to
                                                                           50
card 3             3,974   3 to 13 (7)             66 to 90 (80)           left edge, above its pins at bank 6 rows 89 to 92
unpackers          10,611  15 to 38 (25)           37 to 85 (62)           left of centre, between the cards and the store
store              2,104   13 to 60 (32)           24 to 80 (53)           control logic of the partitions, left of centre
                                                                           between the RAM rows at y 22 and 82
builder            6,950   40 to 114 (74)          41 to 60 (52)           a band across the middle, from the store to the
                                                                           egress
core other         13,258  27 to 65 (44)           49 to 90 (76)           rings, tables and links, lower left of centre
scheduler          41,540  52 to 113 (80)          25 to 87 (60)           the right half below the control block
egress             5,601   95 to 123 (114)         24 to 43 (35)           right edge, beside bank 2
control            17,567  33 to 115 (78)          3 to 19 (11)            along the top edge, under banks 0 and 1
=================  ======  ======================  ======================  ==================================================

The scheduler, with its limiter, is still the largest unit and fills the right half, 1,999 cells more than in release 1.0. The limiter's block RAMs are spread over the rows at y 22, 46 and 70, and the control block keeps to the top 19 rows (down to y 30 in release 1.0). The builder lies in a band across the middle of the die, through the scheduler, and reaches the egress at x 114. The egress packet FIFO does not sit beside the egress unit. Its blocks are on the rows at y 46 and 70, between x 55 and 109, so the FIFO's read side runs back across the scheduler to the right edge. Card 3's receiver now keeps within 13 columns of its pins, against 49 in release 1.0.

Block RAM
---------

The image uses 187 of 208 block RAMs (125 in release 1.0). Without regions the placer spreads them over all four rows, and the split changes with the seed.

===========  ======  ======  ======  ======
Row (y)      Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======
22           49      52      52      48
46           52      52      52      52
70           48      42      44      50
82           38      41      39      37
===========  ======  ======  ======  ======

Row 46 is full on every seed, and row 22 on seeds 2 and 3. The routed netlist names the partition of each store block, which release 1.0's dump did not record:

=========  ======  =============================================================
Partition  Blocks  Rows, with the blocks in each and their x range
=========  ======  =============================================================
0          24      y 22: 7 (x 8 to 82), y 46: 10 (x 4 to 105), y 70: 6 (x 4 to
                   62), y 82: 1 (x 78)
1          24      y 22: 18 (x 4 to 91), y 46: 4 (x 13 to 51), y 70: 2 (x 17 to
                   26)
2          24      y 22: 1 (x 33), y 46: 9 (x 31 to 91), y 70: 12 (x 6 to 60),
                   y 82: 2 (x 17 to 87)
3          24      y 82: 24 (x 4 to 62)
=========  ======  =============================================================

The store's blocks lie between x 4 and 105. Partition 3 takes 24 blocks of the row at y 82 and nothing else, and the other three spread over three or four rows. Each partition half registers its own read and write ports, so no address or enable net spans a partition, and the read mux from a half's blocks to its output register is one of the limits of the core out of context.

The other 91 blocks:

==============================================  ====  ==================================================
Unit                                            EBR   Rows and x
==============================================  ====  ==================================================
limiter thresholds, even and odd pass groups    28    y 22, x 51 to 111 (7), y 46, x 55 to 120 (11),
                                                      y 70, x 53 to 107 (10)
limiter TAT and charged-TAT rows                22    y 22, x 87 to 114 (6), y 46, x 17 to 114 (10),
                                                      y 70, x 49 to 111 (5), y 82, x 93
limiter mask rows, low and high flow half       6     y 70, x 71 to 91
scheduler parameter memory                      10    y 22, x 37 to 69 (4), y 46, x 37 to 73 (4), y 70,
                                                      x 69 to 78 (2)
scheduler tables and wheel                      4     y 22, x 73, y 70, x 51, y 82, x 80 and 82
core rings and descriptors                      7     y 70, x 28, y 82, x 64 to 84 (6)
core table copy entry fields                    4     y 46, x 33, y 70, x 44 and 46, y 82, x 33
builder table copy                              2     y 22, x 46, y 82, x 46
monitor counters                                2     y 22, x 42 and 71
histogram banks                                 2     y 22, x 53 and 55
egress packet FIFO                              4     y 46, x 64 to 109 (3), y 70, x 55
==============================================  ====  ==================================================

The limiter's 56 blocks are split over the rows at y 22 (13), y 46 (21), y 70 (21) and y 82 (1), and the store has 26 blocks at y 22.

Clock resources
---------------

==============  ==========================  ================================================
Resource        Site                        Use
==============  ==========================  ================================================
PLL UR          X125/Y4/EHXPLL_UR           core and scheduler clocks, reference on pin B12
PLL LR          X124/Y94/EHXPLL_LR          egress and time clocks
PLL UL          X1/Y4/EHXPLL_UL             card 1, dynamic phase enabled
PLL LL          X2/Y94/EHXPLL_LL            card 3, dynamic phase enabled
DCCA, top       X67/Y0/TDCC0, 1, 3, 5, 9    clk_core, clk_spi, card1_sclk, clk_sched, clk_osc
DCCA, left      X3/Y46/LDCC1, 4, 6          card2_sclk, card0_sclk, card3_sclk
DCCA, right     X123/Y46/RDCC4, 6           clk_egress, clk_time
CLKDIVF         X0/Y46 (CLKDIV0, 1),        cards 0 and 2, egress
                X126/Y46 (CLKDIV0)
==============  ==========================  ================================================

The PLL sites are fixed by ``BEL`` attributes. ``constraints/dcc_place.py`` puts each DCCA on the free site with the shortest route from its clock's driver (three pips for most, five for the oscillator). The SPI clock pin has no short route to any DCC, so its buffer takes the nearest one, two tiles away. The oscillator and SPI buffers sit on other top sites than in release 1.0 (TDCC9 and TDCC1, against TDCC1 and TDCC2 in run 18). The global numbers are in the clock and reset plan.

Why no regions
--------------

We tried two kinds of region and use neither:

- Regions on logic cells cannot be legalised. The packer puts LUTs and flip-flops of different units into shared slices before placement, so a slice can end up in two regions that contradict each other, and the placer stops (run 3).
- Regions on the store's block RAMs alone (``constraints/floorplan.py``, 24 blocks to each half row of the two middle rows) kept the static placer's refinement running for over an hour without reaching the router (run 3).

``VPKT_FLOORPLAN=1`` still applies the block RAM regions, for a later attempt. Instead of regions, the RTL registers every signal between core units at both ends, gives each unit its own reset copy, and registers the card receiver's inputs twice, so that the placer can stretch a boundary without breaking timing.

Closing again after a change
----------------------------

The pins and the clock plan stay as they are. After any change to the RTL:

#. Run ``make seeds``. It synthesizes, then places and routes seeds 1 to 4 side by side with the static placer and router1, packs each bitstream, prints the resources of every unit and every seed's Fmax and hold, and fails unless seed 1 and one other meet every clock. Each seed is placed twice, a trial placement and the real one after the synchronizer locks. Router1 took 30 to 34 minutes on seeds 2 to 4 of run 27 and 103 minutes on seed 1. Each seed takes one core.
#. Check in each seed folder of ``build/pnr``: ``summary.txt`` (Fmax and hold per clock), ``globals_routed.txt`` against ``globals_expected.txt`` (the run fails on a difference), the ``route_audit`` lines of ``stdout.txt`` (no unrouted net, the edge clock and PLL reference routes, the worst gearing routes) and the router's time.
#. Read the worst paths in ``report.json``, one per clock pair, and ``placement.png``. A path that starts at a reset or a flag used by a far unit is fixed by a registered copy beside that unit. A path across a unit boundary is fixed by a register at each end. A long path inside one unit means the unit was spread, and its logic depth is the thing to cut.
#. Run ``scripts/floorplan_report.py`` on the seed folders and compare its tables with the ones here, and the unit areas that ``scripts/unit_area.py`` prints with the netlist's. The image packs into 79.5% of the logic cells, so growth in the scheduler pushes the store and the builder further apart.
#. Keep router1. Router2 diverged on about half the placements of runs 10 to 14, around the block RAM row at y 82 (``runs/pnr_10_router.rst``).
#. Record the round in ``runs/`` with its figures, including seeds that missed.

The growth used 62 of the 83 block RAMs that release 1.0 left free, so 21 remain, and a further memory of any size must share a row with the limiter or the store. Three clocks still need one of globals 0 to 7 (core, scheduler and egress), so up to five more clocks can take block RAM or multipliers before ``dcc_place.py`` stops the run.

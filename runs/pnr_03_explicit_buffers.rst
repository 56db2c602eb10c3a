Third place and route: explicit global buffers
==============================================

This run took the netlist of commit c990331, in which the eight domain clocks pass through DCCA buffers instantiated in ``vpkt_top`` and automatic promotion is off (``--no-promote-globals``). Synthesis gave 37,808 LUT4, 4,909 CCU2C, 879 distributed-RAM cells, 36,550 flip-flops, 117 EBR and 8 DCCA. Seeds 1 to 3 used the static placer without regions.

Global assignment now works: every domain clock gets its own index.

::

    Info:     routing clock net clk_core using global 0
    Info:     routing clock net clk_sched using global 1
    ...
    Info:     routing clock net card0_sclk using global 7

All three seeds then failed in the router on one leaf arc of a clock, each time the first arc of a net whose buffer the placer had put on a right-edge DCC:

::

    ERROR: Failed to route arc 0.0 of net 'clk_sched', from X0/Y0/G_CLKO_RDCC11 to X82/Y31/CLK2_SLICE.
    ERROR: Failed to route arc 0.0 of net 'clk_egress', from X0/Y0/G_CLKO_RDCC8 to X117/Y20/CLK2_SLICE.
    ERROR: Failed to route arc 0.0 of net 'clk_time', from X0/Y0/G_CLKO_RDCC8 to X98/Y29/CLK3_SLICE.

With automatic promotion nextpnr chooses each buffer's site itself, by the shortest route from the clock's driver. Here the placer chose the sites, and a buffer on an edge DCC reaches only some of the centre clock selectors. The cause is not yet proved. The next run locks each DCCA to the site that automatic promotion picks for its driver, through a ``BEL`` attribute.

The placement estimates before routing were below those of the second run (core 61 to 66 MHz, scheduler 69 to 77 MHz), so no timing figure of this run counts. The run also showed that ``clk_time_pll`` and two raw card clocks still clock a few flip-flops inside ``vpkt_clocks`` and ``vpkt_card_io`` on general routing, which the next run moves onto the buffered clocks.

Regions
-------

The heap placer with the earlier regions stopped with ``Unable to find legal placement for cell 'core.store.partition[1].store.rd_en_...'``. The packer had already put LUTs and flip-flops of different units into shared slices, so a region on logic cells can give a slice two contradictory regions. That explains the stalled legalisation of the first and second runs too. ``constraints/floorplan.py`` now fixes only the 96 store EBRs, 24 to each partition's half row, and seed 4 was started with it; it had not finished routing when this record was written.

Locked buffer sites
-------------------

``constraints/dcc_place.py`` places each buffer on the DCC with the shortest route from its driver (three pips for all eight) and then applies the store regions:

::

    dcc_place: core_gbuf -> X67/Y0/TDCC0 (3 pips)
    dcc_place: sched_gbuf -> X67/Y0/TDCC5 (3 pips)
    dcc_place: time_gbuf -> X123/Y46/RDCC6 (3 pips)
    dcc_place: egress_gbuf -> X123/Y46/RDCC4 (3 pips)
    dcc_place: card3_gbuf -> X3/Y46/LDCC6 (3 pips)

Seed 5 ran with it. Like seed 4, which had only the store regions, its annealing refinement was still running 25 minutes after placement began, far slower than the runs without regions, and neither run had reached the router when the runs were stopped. Whether locked buffer sites route, and what the store regions cost in placement time, are therefore still open.

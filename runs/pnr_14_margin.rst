Fourteenth place and route: core margin on every seed
=====================================================

Run 20 places and routes the RTL of 31d358f, which is run 19's RTL (``pnr_13_counters.rst``) with three changes:

- the egress item count registers the packet FIFO's link-up before any logic (run 19's seed 1 path);
- the core's own timing work of ``ooc_core.rst`` (store block outputs registered beside each block, the rings' eligibility kept as a register, the builder's CRC share in quarters, registered handoff, head tag copies);
- the table memories of ``doc/growth.rst``: the core table's entry fields and epochs and the limiter's thresholds in block RAM, and the servo's arithmetic as offsets.

The monitors' mask row copy (c9c5a95) and the crossing fixes of 6f3d210 came after it and are in the release run only. Seeds 1 to 4 ran side by side as ``make seeds`` runs them, beside other work on the machine.

``scripts/unit_area.py`` on the netlist:

::

    Unit                                   LUT4  CCU2C  DPR16  LUTpos    est     FF  EBR  est MULT  est
    Ingress link receiver (4)              7378    244    336    9210   6400   5378    0    4    0    0
    Line unpacker, fragment writer (4)     3814    392     72    4886  10400   5555    0    0    0    0
    Fragment store and rings               3942    288     42    4686   2400   3844  103   96    0    0
    Receiver burst limiter                 2311    720    384    5287   3500   3785   18    4    0    0
    Timing wheel and scheduler             9529   2716    258   15993   8000  10823   14   10    1    6
    Packet builder, checksums, CRC         2666    173     36    3156   6500   3670    2    4    0    0
    Egress transmitter                     1709     92      0    1893   5000   1700    4    4    0    0
    Flow monitors                          2389    237     59    3099   3000   1469    2    6    0    0
    Time base, SPI port, flow tables       5220   1149    130    8038   3800  10158    4    6    0    2
    Clocks, resets, I/O                     320     73      0     466      0    329    0    0    0    0
    Total                                 39278   6084   1317   56714  49000  46711  147  134    1    8

nextpnr packed it into 63,682 of 83,640 logic cells (76%, against 66,658 in run 18) and 147 block RAMs. Router1 took 494 to 595 s per seed, against 693 to 4,820 s in run 18.

===========  ======  ======  ======  ======  ======
Clock        Target  Seed 1  Seed 2  Seed 3  Seed 4
===========  ======  ======  ======  ======  ======
card0_sclk   150     200.0   200.2   195.7   195.1
card1_sclk   150     199.4   187.7   201.9   193.6
card2_sclk   150     204.3   188.9   172.4   188.2
card3_sclk   150     204.3   174.5   177.3   198.3
clk_core     125     129.1   143.7   137.3   133.5
clk_egress   150     178.1   181.3   156.2   200.1
clk_sched    93.75   115.6   128.3   126.7   135.1
clk_time     100     103.6   154.1   148.9   149.2
clk_spi      25      110.0   129.8   111.6   111.6
clk_osc      25      232.8   247.8   237.8   251.6
===========  ======  ======  ======  ======  ======

::

    committed seed 1: met; other seeds met: seed2, seed3, seed4

Every seed routed every net with no hold violation, put each clock buffer on its expected global, met every clock and packed. It is the first round in which all four seeds meet.

The worst core paths have moved out of the core. On seeds 1, 3 and 4 it is the control block's generated register read mux (``core_regs.local_read``, eight LUT levels from the write strobe, 5.5 to 5.9 ns of route), and on seed 2 the core table's epoch write address into its distributed RAM. Seed 1's time base is thin (103.6 MHz): the record link's acknowledge synchronizer, through ``record_launch``, into a clock enable 27 columns away (8.18 ns of route). ``pnr_14_placement.png`` is seed 1.

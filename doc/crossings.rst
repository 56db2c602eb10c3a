Clock domain crossings
======================

The design has ten clock domains. A signal that leaves one of them for another passes through one of five synchronizers in rtl/cdc, or through the register bridge and the counter crossing in the control block, which are built from them. The only exceptions are a few resets that are released while the logic behind them is idle or its clock is stopped. The crossing table lists each crossing by source and destination clock, instance, synchronizer kind and the routed bound its correctness needs. ``scripts/cdc_check.py`` finds every register-to-register path between clocks in the synthesized netlist and fails on any path that no row describes, and on a row whose synchronizer is not built the way its kind requires. After routing, ``scripts/route_delays.py`` measures every such path and the check fails on a bound that the route breaks.

Clocks
------

Clocks in one group are related, and paths between them are timed by nextpnr. Each card's 300 MHz edge clock and its 150 MHz SCLK form a group, and so do the egress edge clock and clk_egress. The cards drift against each other and against the oscillator, and the SPI clock comes from the host. clk_core and clk_sched share one PLL, and clk_time and the egress clocks another, but the design crosses between them as between unrelated clocks, so those crossings are listed too.

.. csv-table:: Clock table
   :file: ../constraints/clocks.csv
   :header-rows: 1

A source is a pad (``port:``) or a PLL or CLKDIVF output (``cell:``). Clock pins are traced back through DCCA, ECLKSYNCB, ECLKBRIDGECS and nextpnr's edge-clock buffers. A clock pin that ends anywhere else, such as a LUT or a register, stops the check. Rows of kind ``input`` give the domain of each data input pad (``async`` for the board reset, the bridge pause and the time reference inputs).

Synchronizer kinds
------------------

=======  ==========================================================  ===============================================  ===========================
Kind     Used for                                                    Netlist rule                                     Routed bound
=======  ==========================================================  ===============================================  ===========================
bit      levels and toggles through ``cdc_bit_sync``                 one source register, first stage feeds only      stage
                                                                     its second stage
gray     FIFO pointers and the egress event counts, in Gray code     as ``bit``                                       skew, stage
reset    asynchronous assertion into ``cdc_reset_sync``              enters LSR of an asynchronous-reset register     none
held     a bus that its source holds while a toggle crosses          sources match the row                            delay
storage  a block RAM written on one clock and read on the other      the RAM is the row's instance                    none
quiet    an asynchronous reset released while its logic is idle      sources match the row                            none
stop     a reset or stop of the gearing taken while ECLK is stopped  destination is the row's instance                none
=======  ==========================================================  ===============================================  ===========================

The destination of a row is matched against a register's cell name, the names of its output net and the RTL file that made it (``src:rtl/cdc/cdc_handshake.v``), because synthesis often names a register after a net further down its logic. Patterns take ``*`` and ``?``, and brackets are literal.

Bounds
------

Bounds are given in periods of the destination clock (``T``) or in ns.

- **Gray skew, 1 T.** At most one bit of a Gray pointer may be in flight when the destination samples it. The skew is taken between the earliest and the latest arrival over the bits of one synchronizer, each arrival including the routed clock insertion of its source and less that of its destination register.
- **Held data, 2 T.** A handshake's source loads ``hold_data`` on the edge that toggles its request. The request is taken by the first stage at the first destination edge after it arrives, seen by the second stage one period later, and the data is captured on the following edge. The data therefore has at least two destination periods more than the request's own route, and its delay must stay under 2 T (the speed 8 data gives no setup time on the slice data inputs). The SPI request and response rows take the same bound. A distributed-RAM FIFO writes the word on the same write edge as its Gray pointer, and the reader cannot use the word before the pointer has passed the two stages, so the word's path from the write clock through the RAM to any reader register has the same 2 T bound.
- **First stage, 0.2 T.** The route from a synchronizer's first stage to its second must leave at least 80% of the destination period, less the clock-to-output time, for metastability to resolve. This keeps the pair close together. It is the tightest of the bounds on the routed design, and the only one that the routes of run 18 break.
- Reset, quiet and stop rows have no routed bound. A reset synchronizer's assertion is asynchronous by design and its release is synchronized. The quiet rows are the SPI frame logic, whose clock does not run while the board reset is asserted, and the two gearing start sequences, whose state does not change until their own two-stage release has passed. The stop rows reset the egress CLKDIVF and ODDRX2F while ``eclk_stop_q`` holds the edge clock stopped. A block RAM crossing is inside the RAM. Its word is read two read cycles after the write pointer has crossed.

Crossing table
--------------

A crossing belongs to the first row whose clocks, destination and sources all match it.

==========  ===============================================================
Column      Contents
==========  ===============================================================
from, to    source and destination clock, which may be a pattern
kind        synchronizer kind
to_cells    destination patterns, any of which may match
to_pins     destination pin pattern, or empty for any
from_cells  source patterns, every source must match one, or empty for any
delay       latest data arrival, in T or ns
skew        latest less earliest clock-relative arrival over one synchronizer
stage       route from the first stage to the second
signals     what crosses
==========  ===============================================================

Each card row stands for four instances (``card?_sclk``, ``cards[?]``). Rows of each handshake come in three: the request and source-alive bits forward, the acknowledge and destination-up bits back, and the held data.

.. csv-table:: Crossing table
   :file: ../constraints/crossings.csv
   :header-rows: 1

Check
-----

``make cdc`` runs the bad-input tests, the netlist check and the routed check of each seed in ``CDC_SEEDS`` (1 to 4). The netlist check and the tests take about 15 s after ``make synth``. The routed check derives each seed's delay file again from the routed netlist that ``scripts/pnr.sh`` keeps (``build/pnr/seedN/routed.json.gz``), so a change of the table needs no new route, and fails if that netlist was not routed from the netlist being checked.

The netlist check traces every launch (a register output, a LUT RAM or block RAM read port, a PLL LOCK, a data input pad) forward through LUT4, CCU2C, PFUMX, L6MUX21, the LUT RAM read address and DELAYF to every capture pin (register D, CE and LSR, RAM write and address pins, gearbox data and reset pins, ECLKSYNCB STOP, CLKDIVF RST). A capture pin reached from another clock group is a crossing. A cell type that the check does not model, a missing netlist, table or file stops it with an error. It also fails on a row that matches nothing and on a known miss that no longer fails.

``scripts/route_delays.py`` runs inside nextpnr after routing. For each crossing it writes the latest and earliest data arrival (clock-to-output, routed net delays and cell delays), the clock-relative arrivals used for skew and the first-stage route. Cell delays are the worst corner of the Trellis speed 8 tables (LUT 0.18 ns, carry 0.50 ns, wide mux 0.31 ns, register clock-to-output 0.40 ns, LUT RAM write to output 0.72 ns, block RAM output 0.74 ns registered and 4.27 ns unregistered). Clock insertion adds the routed clock arcs only. The delays of the global buffers, the PLLs and the edge-clock cells are not included.

Pad paths
---------

The same file holds the routed paths between the pads and their first or last register, for the I/O timing budget. Each input gives the pad buffer delay, the latest and earliest arrival at its registers and the clock insertion of those registers. Each output gives its launching registers by clock, their clock insertion, the latest and earliest arrival at the pad cell and the output buffer delay. The buffer delays are the Trellis speed 8 figures for the pad's I/O type (LVDS25E has none, so the LVCMOS25 driver's 1.77 ns is used). Card lanes end at their IDDRX2F data input on the card's edge clock, and egress lanes start at their ODDRX2F (0.98 ns from ECLK).

Output pads are not capture points of the crossing check. Note that ``spi_miso`` is launched from both domains: during the first byte it shows ACCESS_STATUS, which the core decoder holds on clk_core, through two levels of logic, so its first eight bits are not timed to SCLK.

Known misses
------------

These are listed in tests/known_misses.txt and fail the check when they stop failing.

- ``resets.lock_sync`` takes the AND of the two PLL LOCK outputs, so its input can glitch as one lock falls while the other rises.
- ``ctrl.status_sync`` takes ``holdover_time`` as a gate of two time base registers and ``sched_egress_up`` as a gate of four scheduler registers, so both can glitch. Each should be registered in its own domain before the synchronizer.
- nextpnr places the two stages of a synchronizer independently. On seeds 1, 3 and 4 of run 18 the route between them breaks the first-stage bound on one, two and seven synchronizers (at most 2.64 ns, against 1.33 to 2.13 ns), and those nine rows are routed misses. A placement rule that keeps each pair in one slice would clear them.

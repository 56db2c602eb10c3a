Clock domain crossings
======================

The design has ten clock domains. A signal that leaves one of them for another passes through one of the synchronizers in rtl/cdc, or through the register bridge in the control block, which is built from them. Event counts cross as Gray counts (``cdc_count_source`` in the source clock, ``cdc_count_sink`` in the destination). The exceptions are a few resets that are released while the logic behind them is idle or its clock is stopped, and the SPI status byte, which leaves the chip for the host to synchronize. The crossing table lists each crossing by source and destination clock, instance, synchronizer kind and the routed bound its correctness needs. ``scripts/cdc_check.py`` finds every register-to-register path between clocks in the synthesized netlist and fails on any path that no row describes, and on a row whose synchronizer is not built the way its kind requires. After routing, ``scripts/route_delays.py`` measures every such path and the check fails on a bound that the route breaks.

Clocks
------

Clocks in one group are related, and paths between them are timed by nextpnr. Each card's 300 MHz edge clock and its 150 MHz SCLK form a group, and so do the egress edge clock and clk_egress. The cards drift against each other and against the oscillator, and the SPI clock comes from the host. clk_core and clk_sched share one PLL, and clk_time and the egress clocks another, but the design crosses between them as between unrelated clocks, so those crossings are listed too.

.. csv-table:: Clock table
   :file: ../constraints/clocks.csv
   :header-rows: 1

A source is a pad (``port:``) or a PLL or CLKDIVF output (``cell:``). Clock pins are traced back through DCCA, ECLKSYNCB, ECLKBRIDGECS and nextpnr's edge-clock buffers. A clock pin that ends anywhere else, such as a LUT or a register, stops the check. Rows of kind ``input`` give the domain of each data input pad (``async`` for the board reset, the bridge pause and the time reference inputs). A row of kind ``output`` names an output pad that a register outside the chip samples on that clock, so the check also takes the pad as a capture point (``spi_miso`` on clk_spi).

Synchronizer kinds
------------------

=======  ==========================================================  ===============================================  ===========================
Kind     Used for                                                    Netlist rule                                     Routed bound
=======  ==========================================================  ===============================================  ===========================
bit      levels and toggles through ``cdc_bit_sync``                 one source register, first stage feeds only      stage
                                                                     its second stage
gray     FIFO pointers and event counts, in Gray code                as ``bit``                                       skew, stage
reset    asynchronous assertion into ``cdc_reset_sync`` or a         enters LSR of an asynchronous-reset register     none
         reset copy
outside  a pad sampled by a register outside the chip                destination is an output pad of the clock table  delay
held     a bus that its source holds while a toggle crosses          sources match the row                            delay
storage  a block RAM written on one clock and read on the other      the RAM is the row's instance, and every pin of  none
                                                                     a 512x36 block belongs to port A if it writes
                                                                     and to port B if it reads
quiet    an asynchronous reset released while its logic is idle      sources match the row                            none
stop     a reset or stop of the gearing taken while ECLK is stopped  destination is the row's instance                none
=======  ==========================================================  ===============================================  ===========================

The destination of a row is matched against a register's cell name, the names of its output net and the RTL file that made it (``src:rtl/cdc/cdc_handshake.v``), because synthesis often names a register after a net further down its logic. Patterns take ``*`` and ``?``, and brackets are literal.

Bounds
------

Bounds are given in periods of the destination clock (``T``) or in ns.

- **Gray skew, the shorter of the two periods.** At most one bit of a Gray pointer or count may be in flight when the destination samples it. A pointer or count changes at most once a source cycle, so two changes are one source period apart, and the skew must stay under that period as well as under the destination period. The bound is 1 T where the source is the slower clock and the source period in ns where it is the faster one (6.67 ns from a card or the egress clock into clk_core, 8 ns from clk_core into clk_sched). The skew is taken between the earliest and the latest arrival over the bits of one synchronizer, each arrival including the routed clock insertion of its source and less that of its destination register.
- **Gray count range.** A count may advance by less than its modulus between two samples of its sink. The 4-bit card counts advance by at most 2 per clk_core cycle (one event of each kind a 150 MHz cycle) and the 2-bit commit and holdover counts by at most 1, because their events come at most once a source cycle and their sources are slower than clk_core.
- **Held data, 2 T.** A handshake's source loads ``hold_data`` on the edge that toggles its request. The request is taken by the first stage at the first destination edge after it arrives, seen by the second stage one period later, and the data is captured on the following edge. The data therefore has at least two destination periods more than the request's own route, and its delay must stay under 2 T (the speed 8 data gives no setup time on the slice data inputs). The SPI request and response rows take the same bound. A distributed-RAM FIFO writes the word on the same write edge as its Gray pointer, and the reader cannot use the word before the pointer has passed the two stages, so the word's path from the write clock through the RAM to any reader register has the same 2 T bound.
- **First stage, 0.2 T.** The route from a synchronizer's first stage to its second must leave at least 80% of the destination period, less the clock-to-output time, for metastability to resolve. This keeps the pair close together. It is the tightest of the bounds on the routed design, and the only one that the routes of run 18 break.
- **Status byte, 0.5 T.** ``spi_miso`` shows the four access flags (``kept_flags``, clk_core) during bits 4 to 7 of the first byte, through the MISO multiplexer and without an SCLK register. The protocol drives the first MISO bit before the first rising edge, and registering the flags into the SCLK domain would take two SCLK edges of that byte, so they are left unregistered. Each flag is sticky until the host clears it, so a flag that changes near a host sampling edge is read as either value, and a set flag is reported in this transfer or the next. The host register that samples MISO is the synchronizer. The route from the flags to the pad must stay under half an SCLK period (20 ns at 25 MHz), so a change disturbs at most the one bit that the host samples during it.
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

Each card row stands for four instances (``card?_sclk``, ``cards[?]``). Rows of each handshake come in three: the request and source-alive bits forward, the acknowledge and destination-up bits back, and the held data. The core reset copies (``cdc_reset_copy``, ``vpkt_reset_copy``) take the asynchronous input of the core reset synchronizer on LSR and its middle stage as data, and have a row of kind ``reset`` of their own.

The scheduler's bank and its pending commit cross to the core as one two-bit Gray code, the bank and the bank XOR pending, both registered on clk_sched. A request, a refusal and a taken commit each change one bit, and the scheduler never changes both on one edge, so the row takes the Gray skew bound of 1 T. In a scheduler reset the bank follows the core's and both bits can flip together. The bank bit is then read as before, and a one-sample pending is harmless because the reset ends any outstanding commit (see the scheduler document).

The CARD_PHASE targets go from the core to the oscillator domain, and the steppers' status comes back, each through a ``cdc_handshake`` with the usual three rows. The card PLL locks reach the steppers through ``cdc_bit_sync``. The stepper's gearing hold enters the card gearing start of cards 1 and 3 as a quiet row, because the start has its own two-stage release on SCLK. PHASESTEP is not a capture point of the check. The PLL takes it as an asynchronous control, and the stepper holds it for 2 oscillator cycles and keeps it low for 4 between pulses.

Each card's lane map adds four rows. Its page select, SWEEPS and filled flag go from the card clock to the core through a ``cdc_handshake`` with the usual three rows. The block RAM of the pages is written on the card clock through port A and read on the core clock through port B, a ``storage`` row. The card writes only the back page, and only after the core has acknowledged the page select in force, so the core never reads an entry that is being written. The per-lane error counts cross as three 4-bit Gray counts per card, with the card counts' bounds, and each advances by at most 1 per core cycle, because a column leaves the deskew at most every other card cycle.

LINK_TEST and LINK_TEST_INSERT reach the egress as one record through the ``cdc_handshake`` of ``vpkt_link_test``, with the usual three rows, and the transmitter's running state comes back to LINK_TEST_STATUS through ``cdc_bit_sync``. While a pattern runs, the transmitter holds the link sync handshake in reset from a register of its own (``discard``). That register reaches the scheduler side only through the handshake's reset synchronizer, so the ``reset_coupling`` row covers it.

.. csv-table:: Crossing table
   :file: ../constraints/crossings.csv
   :header-rows: 1

Check
-----

``make cdc`` runs the bad-input tests and the netlist check in about 15 s after ``make synth``, and is cheap enough for CI. ``make cdc-routed`` runs the routed check of each seed in ``CDC_SEEDS`` (1 to 4). It derives each seed's delay file again from the routed netlist that ``scripts/pnr.sh`` keeps (``build/pnr/seedN/routed.json.gz``), so a change of the table needs no new route, and it fails if that netlist was not routed from the netlist being checked or a seed's routed netlist is missing.

The netlist check traces every launch (a register output, a LUT RAM or block RAM read port, a PLL LOCK, a data input pad) forward through LUT4, CCU2C, PFUMX, L6MUX21, the LUT RAM read address and DELAYF to every capture pin (register D, CE and LSR, RAM write and address pins, gearbox data and reset pins, ECLKSYNCB STOP, CLKDIVF RST). A capture pin reached from another clock group is a crossing. A cell type that the check does not model, a missing netlist, table or file stops it with an error. It also fails on a row that matches nothing and on a known miss that no longer fails.

``scripts/route_delays.py`` runs inside nextpnr after routing. For each crossing it writes the latest and earliest data arrival (clock-to-output, routed net delays and cell delays), the clock-relative arrivals used for skew and the first-stage route. Cell delays are the worst corner of the Trellis speed 8 tables (LUT 0.18 ns, carry 0.50 ns, wide mux 0.31 ns, register clock-to-output 0.40 ns, LUT RAM write to output 0.72 ns, block RAM output 0.74 ns registered and 4.27 ns unregistered). Clock insertion adds the routed clock arcs only. The delays of the global buffers, the PLLs and the edge-clock cells are not included.

Pad paths
---------

The same file holds the routed paths between the pads and their first or last register, for the I/O timing budget. Each input gives the pad buffer delay, the latest and earliest arrival at its registers and the clock insertion of those registers. Each output gives its launching registers by clock, their clock insertion, the latest and earliest arrival at the pad cell and the output buffer delay. The buffer delays are the Trellis speed 8 figures for the pad's I/O type (LVDS25E has none, so the LVCMOS25 driver's 1.77 ns is used). Card lanes end at their IDDRX2F data input on the card's edge clock, and egress lanes start at their ODDRX2F (0.98 ns from ECLK).

Output pads are capture points of the crossing check only where the clock table names them (``spi_miso``). Its status byte is the ``spi_status`` row above.

Synchronizer placement
----------------------

The two stages of a synchronizer are placed in one slice. ``constraints/sync_place.py`` runs in nextpnr before placement (``--pre-place``, after ``dcc_place.py``) and works in five steps.

- It finds every register named ``sync_stage0`` whose output drives a single register, which is its second stage. Both share the clock, the reset and the enable, so one slice can hold them.
- It places the whole design once, as a trial.
- It gives each pair the two registers of one slice in the median tile of the cells that its second stage feeds in the trial, or in the nearest tile with a free slice. A tile takes pairs of one clock and reset only.
- It locks every reset synchronizer (a chain of two to four registers set together by one asynchronous input, the first loading zero) into free slices of one tile nearest the median tile of the cells that its last register feeds.
- It unbinds every cell of the trial, clears the placement attributes, and sets a ``BEL`` attribute on both stages. The placer then starts again from nothing, and binds the pairs at user strength before it places anything else.

The packer ties a register whose D input comes from a LUT to that LUT (the slice's own F to DI path), and moves the pair as one cluster. Twenty-seven first stages take an inverted level (the FIFO and handshake alive bits, ``mute``), so their LUT is locked in the same slice half as the first stage. A first stage locked without its LUT stopped the placer's annealing on an assertion, and a first stage moved away from its LUT after placement has no route to its D input. A first stage fed from a carry or wide multiplexer would be left to the placer and reported, and no such stage exists today.

The card-clock pairs were first left to the placer, because locked at the trial's tile they pulled card logic away from the pins. In run 23 the locked second stage of a card FIFO's alive synchronizer sat at column 39 and the card 1 logic that it feeds followed it, and card 1 missed on two seeds. Left to the placer, they broke the first-stage bound ten times on run 32 and twelve times on run 33 (up to 5.19 ns against 1.33 ns, card 3's FIFO read pointer), so they are now locked next to the logic that they feed. Core pairs were locked at the trial's tile of their second stage until run 40, and on run 37's seed 2 a card 0 FIFO write pointer pair sat 73 columns from the fetch logic that it feeds; they now start from the median too. On run 33's netlist the trial locks 341 pairs, 40 of them on card clocks.

The slice fixes where the stages are, and the router still chooses the route between them, so the first-stage bound is checked on every routed seed as before. The trial costs one more placement, about 12 minutes a seed on one core.

Known misses
------------

A routed bound that a listed row breaks is reported with the seed, the synchronizer, the routed figure and the bound, and for a first stage the resolution time left and the MTBF that follow. A listed row that passes on every seed fails the check, so the list is kept to what the routes show. The summary of ``make release`` gives the number of listed misses of each check. Rows are listed in tests/known_misses.txt as ``cdc_routed.ROW``.

The resolution time is the destination period less the route, the clock-to-output time (0.40 ns) and the setup time (taken as 0, as in the speed 8 data). The MTBF is exp(t/tau) / (T0 f_clk f_data).

=================  ============  ===========================================================
Constant           Value         Source
=================  ============  ===========================================================
tau                50 ps         assumed, no ECP5 figure is published
T0                 1 ns          assumed
f_data             f_clk / 2     assumed, data toggling at half the destination rate
=================  ============  ===========================================================

No row is listed. With every pair locked, card-clock pairs included, every synchronizer met its first-stage bound on the four seeds of run 37 (card pairs at most 1.01 ns). Release 1.0 broke the bound on three synchronizers before the pairs were locked, and runs 32 to 34 on card-clock pairs while those were left to the placer.

===================================  ======  =======  ======  ==========  =============  =========
Row                                  Period  Bound    Route   Resolution  Left by bound  MTBF (s)
===================================  ======  =======  ======  ==========  =============  =========
``mute``                             10.67   2.13     2.75    7.52        8.14           5e58
``sched_bridge_response_forward``    8.00    1.60     2.04    5.56        6.01           3e41
``status_sched``                     8.00    1.60     2.16    5.45        6.01           3e40
===================================  ======  =======  ======  ==========  =============  =========

Times are in ns, from the worst seed of each row in release 1.0. ``constraints/sync_pairs.py``, an earlier pass that moved the stages together after placement, stays in the bad-input tests only. It moves single registers, so it breaks the packer's LUT ties described above, and seed 1 of the full design did not route with it.

Seventh place and route: clocks on globals, egress FIFO path, reset copies
=========================================================================

Run 6 left the SPI clock and the oscillator on general routing, with seven hold violations on them, and the egress at 141.9 MHz, its worst path from the arm logic into the packet FIFO's in-flight count. These runs took the clock, egress and reset changes (10 global buffers, read-ahead packet FIFO, reset copies, RESET_HOLD, access flags kept on the board reset) on the scheduler and core of run 6, synthesized with ``make synth``, placed and routed with ``scripts/pnr.sh`` (static placer, router2, ``--timing-allow-fail``).

Global buffers
--------------

The oscillator and SPI clocks now pass through ``osc_gbuf`` and ``spi_gbuf``. nextpnr gives buffers their globals in the order of its cell list, each the lowest free index, and a clock that reaches block RAM or PLL pins can use only globals 0 to 7. A test design with eight block RAM clocks and two slice-only clocks lost one block RAM clock that way, without an error. ``constraints/dcc_place.py`` therefore moves the clock nets onto the buffers so that the four block RAM clocks come first, prints the global that each should get, and ``scripts/pnr.sh`` compares that with the router's log. Every run below matched it:

::

    routing clock net clk_core using global 0
    routing clock net clk_sched using global 1
    routing clock net clk_egress using global 2
    routing clock net clk_time using global 3
    routing clock net clk_spi using global 4
    routing clock net clk_osc using global 5
    routing clock net card3_sclk using global 6
    ...
    routing clock net card0_sclk using global 9

No run reported a hold violation (run 6: seven, worst -0.38 ns).

Runs
----

====  =============================================  ======  ======  ======  ======  ======  ======  =======  ======  ======
Run   Netlist                                        card0   card1   card2   card3   core    sched   egress   time    spi
====  =============================================  ======  ======  ======  ======  ======  ======  =======  ======  ======
6     run 6 seed 7 (before)                          169.0   185.9   162.7   151.5   90.2    79.5    141.9    133.9   general
A1    buffers, read-ahead FIFO, reset copies         158.6   162.6   164.0   167.9   100.2   76.3    144.8    126.6   83.1
B1    A and a phase copy per egress lane             173.6   163.1   153.3   123.3   92.7    78.7    156.5    131.0   109.3
B2    same, seed 2                                   178.6   169.8   167.6   122.6   100.1   90.6    163.0    137.5   122.3
C1    B and a register on the card event pulses      170.2   171.6   160.9   166.0   89.9    81.8    107.3    128.2   106.0
C2    same, seed 2                                   168.4   173.5   167.1   141.5   74.5    78.6    157.6    139.2   108.0
====  =============================================  ======  ======  ======  ======  ======  ======  =======  ======  ======

Run D (C and a registered copy of the card reset, seeds 1 and 2) did not route: router2's overuse grew to 7,600 and 4,800 wires and the runs were stopped after 59 minutes. The oscillator clock reached 216 to 226 MHz in every other run. Every run routed every net and packed a bitstream. Run A seed 7 was stopped in the router when A1's egress path was found.

Causes and fixes
----------------

- A1: the egress missed on the gearing select, one ``phase`` register driving the 64 output bits along the whole right edge (5.5 ns route). Each lane now keeps its own copy of the phase. Out of context the egress trace is the same cycle for cycle.
- B1 and B2: card 3 missed on its event pulses into the monitors' card-side counter in the control block, 5.2 ns of route from the receiver in the bottom-left corner. The top level now registers the pulses once more in the card clock.
- C2: card 3 missed on its own reset synchronizer, which the placer put at the die centre between the receiver and the core-side watchdog, 6.4 ns from the receiver's reset pins. The receiver now takes its reset from a registered copy.
- D: the final netlist placed on seeds 1 and 2 and took the same globals, but router2's overuse grew instead of converging, as on most seeds of runs 5 and 6 with the old limiter. No heatmap was written, so where the wires ran out was not checked. The same changes routed on every seed once the rebuilt limiter was in (``pnr_08_limiter.rst``).
- C1: the egress missed at 107 MHz because the placer put its control logic 60 rows away from the packet FIFO's read side, so the take request runs out and back (8.0 ns of route). This is open.

Not checked
-----------

Core and scheduler clocks miss as before, because these runs kept the scheduler and core of run 6. The four-seed sign-off run, the I/O timing budget and routed crossing delays were not run.

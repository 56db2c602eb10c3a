Clock and reset plan
====================

The image runs on ten clock domains. The core, scheduler, egress and time clocks come from the 25 MHz board oscillator through the two right-hand PLLs, so they never drift against each other. Each card clock comes from its own card and drifts against everything else, and the SPI clock runs only while the host is in a transfer. Every crossing between domains goes through one of the modules in ``rtl/cdc``, and we treat every pair of domains as asynchronous, even where two clocks come from one VCO.

Clocks
------

==============  =========  =================================================  ===============  ======  =====================
Net             Frequency  Source                                             Global buffer    Global  Edge clock, divider
==============  =========  =================================================  ===============  ======  =====================
clk_core        125 MHz    PLL UR CLKOP, VCO 750 MHz / 6                      X67/Y0/TDCC0     0       -
clk_sched       93.75 MHz  PLL UR CLKOS, VCO 750 MHz / 8                      X67/Y0/TDCC5     1       -
clk_egress      150 MHz    PLL LR CLKOP 300 MHz, CLKDIVF / 2                  X123/Y46/RDCC4   2       bank 2 and 3 ECLK0,
                                                                                                       right CLKDIV0
clk_spi         <= 25 MHz  pin spi_sclk (B11, PCLKT0_0)                       X67/Y0/TDCC1     3       -
clk_osc         25 MHz     pin osc_25m (B12, PCLKT1_0)                        X67/Y0/TDCC9     4       -
clk_time        100 MHz    PLL LR CLKOS, VCO 600 MHz / 6                      X123/Y46/RDCC6   5       -
card3_sclk      150 MHz    PLL LL CLKOS from card3_clk, VCO 600 MHz / 4       X3/Y46/LDCC6     6       bank 6 ECLK0 (PLL
                                                                                                       CLKOP 300 MHz)
card2_sclk      150 MHz    card2_clk through ECLKBRIDGECS1, CLKDIVF / 2       X3/Y46/LDCC1     7       bank 6 ECLK1, left
                                                                                                       CLKDIV1
card1_sclk      150 MHz    PLL UL CLKOS from card1_clk, VCO 600 MHz / 4       X67/Y0/TDCC3     8       bank 7 ECLK1 (PLL
                                                                                                       CLKOP 300 MHz)
card0_sclk      150 MHz    card0_clk, CLKDIVF / 2                             X3/Y46/LDCC4     9       bank 7 ECLK0, left
                                                                                                       CLKDIV0
==============  =========  =================================================  ===============  ======  =====================

The buffer sites and global numbers are those of the grown image on seed 1 of run 27, the release 1.1 run, as ``scripts/floorplan_report.py`` prints them from the seed folder. ``constraints/dcc_place.py`` sets both before placement, and ``scripts/pnr.sh`` fails a run whose routed globals differ from them. The PLL settings, the reference pins and the edge clock routes are in the pin plan (Clocks).

The image uses 4 of 4 PLLs, 10 DCCA, 5 of 10 ECLKSYNCB, 3 of 4 CLKDIVF and 1 of 2 ECLKBRIDGECS, as release 1.0 did. The growth added no clock. It moved the buffers of clk_spi and clk_osc to other top sites (TDCC1 and TDCC9, against TDCC2 and TDCC1 in run 18), and clk_sched, clk_egress, clk_spi and clk_time have other global numbers than in run 18. The three clocks with block RAM loads still take globals 0 to 2.

Relations
~~~~~~~~~

- clk_core and clk_sched share the 750 MHz VCO of PLL UR. Four core cycles equal three scheduler cycles (32 ns).
- clk_egress and clk_time share the 600 MHz VCO of PLL LR. Three egress cycles equal two time cycles (20 ns), and eclk_egress runs at twice clk_egress.
- PLL UR and PLL LR lock to the same oscillator, so the four internal clocks have the oscillator's frequency error, but no fixed phase between the two PLLs. A slot (12 scheduler cycles, 128 ns) is exactly 19.2 egress cycles and 7.68 link columns of oscillator time.
- Each card's ECLK and SCLK are locked to that card's forwarded 300 MHz clock. Cards 0 and 2 divide the edge clock with a CLKDIVF. Cards 1 and 3 take both from one PLL VCO, CLKOP for the edge clock and CLKOS for SCLK. CLKOS is built 14 steps of 208 ps later than zero phase (``SCLK_PHASE``) and is stepped at run time from CARD_PHASE (specification, Card SCLK phase).
- clk_spi is the host's SCLK. The design clocks nothing on it between transfers.

Global network rules
~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 routes only globals 0 to 7 to block RAM and PLL clock pins, and it silently drops a ninth clock that needs one. Every clock therefore has an explicit DCCA, ``--no-promote-globals`` is set, and ``dcc_place.py`` sorts the buffers so that the three clocks with block RAM loads (core, egress and scheduler) take globals 0 to 2 and the seven with only slice and I/O loads take 3 to 9. A new block RAM or multiplier on a card or SPI clock would need one of globals 0 to 7, and ``dcc_place.py`` stops the run if more than eight clocks need them.

The PLLs take their references from pins, not from a global. PLL UR reaches osc_25m on its dedicated path. No top pin has a dedicated path into PLL LR, and its reference is general routing from the oscillator pin, as it was in release 1.0 (``route_audit`` shows ``V00B0000`` into ``JCLK1`` at X124/Y94). The route takes 6.99 ns on seed 1 of run 27, as in the skeleton. It adds fabric jitter to the egress and time clocks, which the I/O budget carries as an assumed figure.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own clock by a three-stage ``cdc_reset_sync``, so the release follows the cause by two to three edges of the domain clock. The sources are the board reset pin, the PLL locks, the host's RESET_CTRL pulses and, for the cards, the receiver's own clock watchdog and training.

==============  ===========  ============================================  ================================================
Reset           Clock        Asserted by                                   Copies
==============  ===========  ============================================  ================================================
spi_rst         none         board_rst_n                                   none, used as it is (see below)
osc_rst         clk_osc      board_rst_n                                   none
host_rst        clk_core     board_rst_n, PLL UR unlock                    none
board_rst_core  clk_core     board_rst_n                                   none, CARD_PHASE is its only load
core_rst        clk_core     board_rst_n, PLL UR unlock, RESET_CTRL.core   one register per core unit, a host-port copy,
                                                                           one in the control block, one per card receiver
                                                                           for its watchdog
sched_rst       clk_sched    board_rst_n, PLL UR unlock,                   one register per scheduler unit
                             RESET_CTRL.sched, boot hold
egress_rst      clk_egress   board_rst_n, PLL LR unlock,                   one for the control registers, one per lane
                             RESET_CTRL.egress, every cause of sched_rst
time_rst        clk_time     board_rst_n, PLL LR unlock, RESET_CTRL.time   none
card_rst[c]     card c sclk  board_rst_n, PLL UL or LL unlock (cards 1     a synchronizer and a register in the receiver,
                             and 3), RESET_CTRL.card, card clock lost,     which also take the watchdog
                             CARD_PHASE change (cards 1 and 3)
egress gearing  clk_time     PLL LR unlock                                 start sequence of the pin plan (Gearing start)
card gearing    card c sclk  ``align_rst`` from the training, PLL unlock   start sequence of the pin plan for cards 1 and
                             and CARD_PHASE change (cards 1 and 3)         3, ``align_rst`` alone for cards 0 and 2
==============  ===========  ============================================  ================================================

Copies are registers set with the domain reset and released one cycle after it (three in the core, where ``vpkt_reset_copy`` has two stages behind a root register so that every core unit leaves reset in the same cycle). Each copy carries ``keep`` so that synthesis does not merge it with the others. No reset net crosses the die in one cycle, because each unit's copy can be placed beside it. The control block reads the core reset through a registered copy of its own, as the other core units do.

Every ``cdc_handshake``, ``cdc_fifo`` and ``vpkt_stat_sync`` crossing takes the resets of both its sides, flushes both, and comes up only when both have left reset. A port is therefore refused while the domain behind it is in reset, as the interface document describes.

Lengths
~~~~~~~

===============================  ==========================================================================
Cause                            Length of the domain reset
===============================  ==========================================================================
board_rst_n low                  as long as the pin is low, plus 2 to 3 domain clock edges
PLL unlock                       until the PLL locks again, plus 2 to 3 edges
RESET_CTRL write                 RESET_HOLD oscillator cycles, at least 16 (640 ns) and at most 65,535
                                 (2.62 ms), plus 2 to 3 edges
boot hold (scheduler, egress)    32 oscillator cycles (1.28 us) after both PLL UR and PLL LR have locked
card clock lost                  from 125 core cycles (1 us) without a card clock edge until about 100 ns
                                 after the clock returns
CARD_PHASE change of n steps     6n + 14 oscillator cycles (0.56 us to 8.0 us), plus 2 to 3 edges
===============================  ==========================================================================

A RESET_CTRL write reaches the stretchers in the oscillator domain through a handshake. Pulses written while the handshake is busy are gathered and leave together, each send carrying the RESET_HOLD value in force when it leaves. The stretchers run on the oscillator, which no host pulse resets, so a time-domain reset cannot cut its own stretch short. The shortest hold, 16 oscillator cycles, is at least 16 cycles of every domain clock.

The phase steppers of cards 1 and 3 also run on the oscillator, and their card hold joins the stretcher output at the card's reset synchronizer. The steppers have no reset at all, because the PLL keeps its phase through every reset but configuration and their step count must follow it (specification, Card SCLK phase). Their target, CARD_PHASE, is held in the core decoder on ``board_rst_core`` and not on ``host_rst``. A core PLL unlock therefore leaves the targets, the steps and the PLL phase as they were and holds no card. Only a board reset brings CARD_PHASE back to 14, and the steppers then return both cards to 14.

At power-up the scheduler and the egress leave reset 32 oscillator cycles after the later PLL lock. The time base is then already running, sees the scheduler reset and sends it a time load.

The SPI front end takes the board reset asynchronously, without a synchronizer, and its transfer state is also held in reset while ``spi_cs_n`` is high. SCLK does not run outside transfers, so a synchronized release could not take place. The request toggle, the request words and the echo survive everything but the board reset, and the access flags are kept on the board reset alone (see the control block notes).

The board must hold ``board_rst_n`` low for at least 1 us after its supplies are valid. The design has no filter on the pin, so a glitch resets every domain. The figure leaves margin over the three oscillator cycles that the slowest synchronizer needs, and it is our own choice, not a device limit.

What each domain does in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====================================================================================================
Domain     In reset and after it
=========  =====================================================================================================
card c     The receiver stops, its card FIFO is flushed on both sides and ``card_up`` falls. The core drops the
           partial line, empties the card's partition and mutes its flows, which keep advancing with SKIP records.
           After release the card trains again (about 14 ms with the defaults) and each flow returns at its next
           frame start.
core       Rings, descriptors, builder, monitors and the core's bank choice are cleared, and the counter, flow
           table and card accesses are refused. The scheduler treats every card as muted. The core decoder, the
           SPI port, IRQ_ENABLE, SCRATCH and the access flags run on the host reset and are not disturbed.
scheduler  No decisions. The egress is held in reset with it, and the core flushes its builder, decision stream
           and rings. After release the scheduler reloads time, takes its bank from the core and restarts every
           enabled flow at its next frame start with a RESTART record.
egress     All-zero code groups on every lane, so the bridge loses alignment. After the reset, idle columns
           until the egress is in step. Items in flight count as LOST. The output gearing keeps running.
time       The time of day restarts at zero in holdover. The scheduler keeps its time and increment.
spi        Between transfers, and on the board reset. A launched request survives CS_n.
=========  =====================================================================================================

The specification (Faults and resets) is the reference for these outcomes, and the interface document gives what the host sees of them.

Checks
------

- ``make ci`` runs ``scripts/clockcheck.py``, which fails unless the LPF constrains every clock of this plan at its full frequency, and shows it failing on an LPF with the core at half rate.
- Every run of ``scripts/pnr.sh`` compares the routed globals with ``dcc_place.py`` and fails on an unrouted net (``route_audit``).
- The top-level ``resets`` scenario resets each domain alone in mid-traffic, and ``reset_first`` (``make long``) makes an access in the first usable cycle after each reset.

Two things are not checked. nextpnr treats the global networks as ideal, so their skew is not timed, and the ECLK to SCLK phase of cards 1 and 3 is open until a phase sweep on hardware has found its window (see the I/O timing budget).

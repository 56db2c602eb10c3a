Pin and bank plan
=================

The cards enter on the left edge, the egress link leaves on the right edge, and the timing reference and the host sit on top. Every ball was taken from the Trellis database of the LFE5U-85F (package CABGA381, with its PIO metadata for bank and function) and is frozen. ``constraints/vpkt.lpf`` places the ports, ``constraints/pins.frozen`` holds the frozen table, and ``scripts/pincheck.py`` fails the build when the two disagree, when a port has no ball or standard, or when a ball breaks a rule of the device below.

The balls, banks and I/O standards have not changed since the freeze. ``scripts/freeze_diff.py`` compares every ``LOCATE``, ``IOBUF`` and ``BANK`` line of ``constraints/vpkt.lpf`` with the LPF of the freeze commit (4d20f39) and fails on any line added, removed or changed. On the grown image (1557ad8) it reports 94 lines and none changed, and the release runs it. The only LPF lines added since the freeze are the ``FREQUENCY`` constraints of ``clk_osc`` and ``clk_spi``.

Only the true side of a differential pair is a port. The LPF names the A or C ball, and the B or D ball next to it is the complement, which no other port may use.

Banks
-----

=====  ======  =====  ============  ============  ===================================================
Bank   Side    VCCIO  Pairs bonded  Pairs used    Use
=====  ======  =====  ============  ============  ===================================================
7      left    2.5 V  8 A/B, 8 C/D  8 inputs      cards 0 and 1
6      left    2.5 V  8 A/B, 8 C/D  8 inputs      cards 2 and 3
2      right   2.5 V  9 A/B, 8 C/D  8 + 1 out     egress lanes 0 to 7, egress_clk[0], bridge_pause
3      right   2.5 V  8 A/B, 8 C/D  8 + 1 out     egress lanes 8 to 15, egress_clk[1]
0      top     3.3 V  single-ended  -             SPI, host interrupt, board reset
1      top     3.3 V  single-ended  -             oscillator, 10 MHz reference, 1PPS
=====  ======  =====  ============  ============  ===================================================

Bank 8 holds the configuration pins and no port of the design, and its VCCIO follows the configuration flash. Banks 4 and 5 are not bonded in CABGA381.

The board must supply each VCCIO as listed. nextpnr does not read the ``BANK`` lines of the LPF and writes a VCCIO setting only for banks with outputs or single-ended inputs, so the 2.5 V of banks 6 and 7 rests on the board alone. ``pincheck`` does read the ``BANK`` lines and checks every standard against its bank.

Pair count
----------

The design has 34 LVDS pairs. The 16 inputs are 4 cards times a clock and three lanes. The 18 outputs are 16 data lanes and 2 forwarded clocks.

True LVDS outputs exist only on the A/B pairs of banks 2, 3, 6 and 7, and the database confirms that only PIO A has an ``OUTPUT_LVDS`` setting. In CABGA381 we count these A/B pairs on the right edge:

- Bank 2 bonds rows 11, 14, 17, 20, 29, 35, 38, 41 and 44, which is 9 pairs.
- Bank 3 bonds rows 47, 50, 53, 56, 83, 86, 89 and 92, which is 8 pairs. Row 77 bonds its A ball (T16) only, so it is no pair.
- The right edge has 9 + 8 = 17 true LVDS pairs for 18 outputs.

The 16 data lanes take 16 of them, and the pair at K16/K17 (bank 2, row 29) is left as the spare. The two forwarded clocks use emulated LVDS (LVDS25E) on C/D pairs, which the database allows on PIO A and C. They need the board's series and parallel resistor networks (see I/O settings and board terminations). At 150 MHz this is within what emulated outputs are used for, and the I/O budget marks their figures as assumed.

On the left edge every row of banks 6 and 7 except bank 6 row 77 bonds both pairs, so each bank offers 16 input pairs for its 8. Every LVDS input uses the on-chip 100 ohm termination (``DIFFRESISTOR=100``), which the database offers on PIO A and C.

I/O settings and board terminations
-----------------------------------

The LPF sets only the I/O standard, and ``DIFFRESISTOR=100`` on the LVDS inputs. Everything else is the tool's default, which the bitstream configuration of seed 1 of run 27 shows, with the same I/O settings as release 1.0's run 18: hysteresis on every single-ended input, the weak pull-down on every single-ended pin, slow slew and the default drive on the two LVCMOS33 outputs, and no pull on the differential pins.

================================  ============  ====================================  ========================================================
Ports                             Standard      On chip                               Board
================================  ============  ====================================  ========================================================
card clocks and lanes (16 pairs)  LVDS in       100 ohm across the pair               none, the on-chip resistor terminates the line, and the
                                                                                      pair is routed at 100 ohm differential
egress_lane (16 pairs)            LVDS out      true LVDS driver (PIO A)              100 ohm across the pair at the bridge
egress_clk (2 pairs)              LVDS25E out   two LVCMOS25 drivers of opposite      a series resistor in each leg and a resistor across the
                                                sense (PIO C and D)                   pair beside the FPGA, and 100 ohm at the bridge (values
                                                                                      below)
bridge_pause                      LVCMOS25 in   hysteresis, pull-down                 driven by the bridge, and the pull-down reads an absent
                                                                                      bridge as no pause
osc_25m, ref_10m, pps_in          LVCMOS33 in   hysteresis, pull-down                 series resistor at each driver, matched to the trace
spi_sclk, spi_mosi                LVCMOS33 in   hysteresis, pull-down                 series resistor at the host
spi_cs_n                          LVCMOS33 in   hysteresis, pull-down                 4.7 kohm pull-up (see below)
board_rst_n                       LVCMOS33 in   hysteresis, pull-down                 driven by the board's supervisor
spi_miso, host_irq_n              LVCMOS33 out  push-pull, slow slew, default drive   series resistor at the FPGA on a long trace. Neither
                                                                                      output is tri-stated, so neither can share a wire.
================================  ============  ====================================  ========================================================

Notes for the board:

- The internal pull-down on ``spi_cs_n`` makes an undriven select look active. SCLK is pulled down as well, so no transfer starts, but the board should hold CS_n high with a pull-up strong enough to override the internal pull-down while the host is not driving it.
- ``board_rst_n`` reads low when undriven, which keeps the image in reset. That is the safe state, but the supervisor must drive it high once the supplies are good.
- The emulated outputs need the resistor network to reach LVDS levels. We take the network from the device data sheet's LVDS25E table (a series resistor of 158 ohm in each leg and 140 ohm across the pair, then 100 ohm at the receiver). These values are assumed until checked against the data sheet, and the output swing they give is below that of the true LVDS lanes.
- ``spi_miso`` is driven at all times, including while CS_n is high, so the host must not put another device on the same MISO wire without an external buffer.

Ports
-----

===============  ====  ====  =============  ====  ========  ===  ==========================  =============
Port             Ball  Bank  PIO site       Pair  Standard  Dir  Clock                       Function
===============  ====  ====  =============  ====  ========  ===  ==========================  =============
card0_clk        G3    7     X0/Y44/PIOA    F3    LVDS      in   bank 7 ECLK0, CLKDIV0       PCLKT7_1
card1_clk        A4    7     X0/Y11/PIOA    A5    LVDS      in   PLL UL reference            ULC_GPLL0T_IN
card2_clk        G2    6     X0/Y47/PIOA    F1    LVDS      in   bank 6 ECLK1, CLKDIV1       PCLKT6_1
card3_clk        P3    6     X0/Y92/PIOC    P4    LVDS      in   PLL LL reference            LLC_GPLL0T_IN
card0_lane[0]    F2    7     X0/Y44/PIOC    E2    LVDS      in   card 0                      PCLKT7_0
card0_lane[1]    H4    7     X0/Y41/PIOA    G5    LVDS      in   card 0                      GR_PCLK7_1
card0_lane[2]    H5    7     X0/Y41/PIOC    H3    LVDS      in   card 0                      GR_PCLK7_0
card1_lane[0]    B5    7     X0/Y11/PIOC    C5    LVDS      in   card 1                      -
card1_lane[1]    C4    7     X0/Y14/PIOA    B4    LVDS      in   card 1                      -
card1_lane[2]    A3    7     X0/Y14/PIOC    B3    LVDS      in   card 1                      -
card2_lane[0]    H2    6     X0/Y47/PIOC    G1    LVDS      in   card 2                      PCLKT6_0
card2_lane[1]    J4    6     X0/Y50/PIOA    J5    LVDS      in   card 2                      GR_PCLK6_0
card2_lane[2]    J3    6     X0/Y50/PIOC    K3    LVDS      in   card 2                      GR_PCLK6_1
card3_lane[0]    P1    6     X0/Y92/PIOA    P2    LVDS      in   card 3                      -
card3_lane[1]    N2    6     X0/Y89/PIOA    M1    LVDS      in   card 3                      -
card3_lane[2]    L1    6     X0/Y89/PIOC    N1    LVDS      in   card 3                      -
egress_lane[0]   C18   2     X126/Y11/PIOA  D17   LVDS      out  egress                      URC_GPLL0T_IN
egress_lane[1]   D18   2     X126/Y14/PIOA  E17   LVDS      out  egress                      -
egress_lane[2]   F17   2     X126/Y17/PIOA  G18   LVDS      out  egress                      -
egress_lane[3]   H18   2     X126/Y20/PIOA  H17   LVDS      out  egress                      -
egress_lane[4]   C20   2     X126/Y35/PIOA  D19   LVDS      out  egress                      -
egress_lane[5]   E20   2     X126/Y38/PIOA  F19   LVDS      out  egress                      -
egress_lane[6]   G19   2     X126/Y41/PIOA  H20   LVDS      out  egress                      GR_PCLK2_1
egress_lane[7]   J19   2     X126/Y44/PIOA  K19   LVDS      out  egress                      PCLKT2_1
egress_lane[8]   L20   3     X126/Y47/PIOA  M20   LVDS      out  egress                      PCLKT3_1
egress_lane[9]   L16   3     X126/Y50/PIOA  L17   LVDS      out  egress                      GR_PCLK3_0
egress_lane[10]  N16   3     X126/Y53/PIOA  M17   LVDS      out  egress                      -
egress_lane[11]  N17   3     X126/Y56/PIOA  P16   LVDS      out  egress                      -
egress_lane[12]  N19   3     X126/Y83/PIOA  N20   LVDS      out  egress                      -
egress_lane[13]  P20   3     X126/Y86/PIOA  R20   LVDS      out  egress                      -
egress_lane[14]  T19   3     X126/Y89/PIOA  R18   LVDS      out  egress                      -
egress_lane[15]  U18   3     X126/Y92/PIOA  U17   LVDS      out  egress                      -
egress_clk[0]    J17   2     X126/Y20/PIOC  J16   LVDS25E   out  egress                      -
egress_clk[1]    R16   3     X126/Y56/PIOC  R17   LVDS25E   out  egress                      -
bridge_pause     E16   2     X126/Y11/PIOC  -     LVCMOS25  in   none, synchronized          -
osc_25m          B12   1     X71/Y0/PIOA    -     LVCMOS33  in   PLL UR and LR reference     PCLKT1_0
ref_10m          D11   1     X69/Y0/PIOA    -     LVCMOS33  in   none, sampled by time       PCLKT1_1
pps_in           A12   1     X76/Y0/PIOA    -     LVCMOS33  in   none, sampled by time       -
spi_sclk         B11   0     X65/Y0/PIOA    -     LVCMOS33  in   spi                         PCLKT0_0
spi_cs_n         D10   0     X56/Y0/PIOA    -     LVCMOS33  in   spi                         -
spi_mosi         E10   0     X56/Y0/PIOB    -     LVCMOS33  in   spi                         -
spi_miso         B9    0     X58/Y0/PIOA    -     LVCMOS33  out  spi                         -
host_irq_n       C10   0     X58/Y0/PIOB    -     LVCMOS33  out  core                        -
board_rst_n      C9    0     X54/Y0/PIOA    -     LVCMOS33  in   none, synchronized          -
===============  ====  ====  =============  ====  ========  ===  ==========================  =============

Some choices that are not obvious from the table:

- Each card's lanes sit in the rows next to its clock and in one DQS group (LDQ41, LDQ17, LDQ53 and LDQ89), so a card's lanes see one bank's edge clock with the least skew.
- The oscillator is on PCLKT1_0, which has a dedicated path into PLL UR and a dedicated path onto the primary clock network. No top pin has a dedicated path into PLL LR, which can only take a reference from the fabric or a global.
- ref_10m is on PCLKT1_1, which is also a dedicated PLL UR input. The time base samples it today, and the pin keeps the option of locking a PLL to the reference.
- P16, the complement of egress_lane[11], is the bank 3 VREF pin. No referenced standard is used in bank 3, so it is free to serve as a complement.

Clocks
------

==========  =========  ==========================================================  ==============
Domain      Frequency  Source and path                                             LPF net
==========  =========  ==========================================================  ==============
card 0      150 MHz    PCLKT7_1, ECLKSYNC0 of bank 7, CLKDIV0                      card0_sclk
card 1      150 MHz    PLL UL from ULC_GPLL0T_IN, CLKOP to ECLKSYNC1 of bank 7,    card1_sclk
                       CLKOS on a primary clock
card 2      150 MHz    PCLKT6_1, ECLKBRIDGECS1, ECLK1 of bank 6, CLKDIV1           card2_sclk
card 3      150 MHz    PLL LL from LLC_GPLL0T_IN, CLKOP to ECLKSYNC0 of bank 6,    card3_sclk
                       CLKOS on a primary clock
core        125 MHz    PLL UR CLKOP                                                clk_core
scheduler   93.75 MHz  PLL UR CLKOS                                                clk_sched
egress      150 MHz    PLL LR CLKOP 300 MHz, ECLKSYNC0 of bank 2 (bank 3 through   clk_egress,
                       its neighbour path), right CLKDIV0                          eclk_egress
time        100 MHz    PLL LR CLKOS                                                clk_time
spi         25 MHz     PCLKT0_0 on a primary clock                                 spi_sclk
==========  =========  ==========================================================  ==============

The LPF constrains every port clock and every clock net that ``vpkt_clocks`` and ``vpkt_card_io`` create, by the net names in the last column. The top level must name its wires so (the card system clocks ``card0_sclk`` to ``card3_sclk``).

=====  ===================  =============  ========  =========  ===  ===========  ============  ==========
PLL    BEL                  Reference      CLKI_DIV  CLKFB_DIV  PFD  VCO          CLKOP         CLKOS
=====  ===================  =============  ========  =========  ===  ===========  ============  ==========
UR     X125/Y4/EHXPLL_UR    osc_25m        1         5          25   750 MHz      /6, 125 MHz   /8, 93.75
LR     X124/Y94/EHXPLL_LR   osc_25m        1         12         25   600 MHz      /2, 300 MHz   /6, 100
UL     X1/Y4/EHXPLL_UL      card1_clk      1         1          300  600 MHz      /2, 300 MHz   /4, 150
LL     X2/Y94/EHXPLL_LL     card3_clk      1         1          300  600 MHz      /2, 300 MHz   /4, 150
=====  ===================  =============  ========  =========  ===  ===========  ============  ==========

Every PLL uses internal feedback (``INT_OP``, so the VCO is the reference times CLKFB_DIV times CLKOP_DIV). The VCOs lie in the 400 to 800 MHz range and the PFD frequencies in 3.125 to 400 MHz. ``CPHASE`` equal to ``DIV - 1`` is zero phase. The card PLLs build CLKOS ``SCLK_PHASE`` eighths of a VCO period (208 ps) later than CLKOP, 14 in the image, and have ``DPHASE_SOURCE`` enabled so that CARD_PHASE can step CLKOS at run time through PHASESTEP. The vendor's PLL usage guide is not on this machine, so the rules for those ports are taken from open-source ECP5 PLL wrappers and are assumed: PHASESEL 00 selects CLKOS, PHASEDIR 0 delays, the step acts on the falling edge of PHASESTEP, and PHASESTEP must be high for at least 5 ns with PHASESEL and PHASEDIR steady for 5 ns before its fall. The stepper's pulses are 80 ns high and 160 ns low, and the PLL model reports and ignores any pulse that breaks the 5 ns rules. If PHASEDIR 0 turned out to advance the clock on silicon, a sweep would show the window moving the other way round the steps.

Gearing start
-------------

- Cards 0 and 2 (divider style). ``align_rst`` comes from the card domain, whose clock the divider makes, so it resets the three IDDRX2F only. The divider and its edge clock run free from configuration, and ECLKSYNCB ``STOP`` is tied low. A lane whose gearing leaves reset one ECLK later than another has its word boundary moved by two bits, which the comma search absorbs.
- Cards 1 and 3 (PLL style). The PLL's SCLK keeps running while the edge clock is stopped, so ``vpkt_card_io`` sequences the start in the card domain. From ``align_rst``, PLL unlock or the end of a phase change, the IDDRX2F reset is held for 8 cycles, ``STOP`` is high from cycle 4 to 11, and the reset falls at cycle 8, while the edge clock is stopped.
- Egress. ``vpkt_clocks`` runs the same sequence on ``clk_time``, which comes from PLL LR and is not stopped, for the egress divider and all 18 ODDRX2F (``egress_gear_rst``). The divider and every output gearbox therefore start on one ECLK edge, and lane-to-lane word skew is zero.
- ``ALIGNWD`` is tied low on every IDDRX2F and CLKDIVF. nextpnr leaves the IDDRX2F input unconnected, so word alignment is the link receiver's comma search.

Tool constraints found before the freeze
----------------------------------------

The skeleton (``scripts/skeleton.sh``) places, routes and packs every pin, PLL, edge clock, divider and gearing element of this plan. The run record "Pin freeze: clocking skeleton" gives the figures. What it showed about nextpnr-ecp5 0.11 that the top level must respect:

- ``LOC`` attributes on EHXPLLL are ignored. PLLs are placed with ``BEL`` attributes (the names above), and a PLL without one goes to the corner nearest its reference pin.
- Bank edge clocks are handed out first come, in the order of the IDDRX2F instance names, and an ECLKSYNCB ``BEL`` is ignored. CLKDIV0 reads only ECLK0 and CLKDIV1 only ECLK1, so cards 0 and 2 must not both receive ECLK0. Card 2 goes through ECLKBRIDGECS1, because nextpnr always gives a bridged clock ECLK1 on the left side. Card 0 gets ECLK0 as long as its receiver instance sorts before card 1's (``card0_*`` before ``card1_*``). Otherwise packing stops with ``failed to route bank 6 ECLK1 to X0/Y46/CLKDIV1.CLKI``.
- The bridge input ``CLK0`` is left open, because nextpnr cannot route a constant onto an edge clock input.
- A DCCA placed by hand in front of a PLL reference can be left unrouted without an error. nextpnr treats a PLL input as a fabric load, which needs one of globals 0 to 7, and when those are gone it skips the net. ``scripts/route_audit.py`` runs after routing and fails the run on any driven net with no wires.
- The PLL LR reference arrives on the oscillator's global when the oscillator also clocks fabric logic (the board reset stretcher does), and on general routing otherwise (about 7 ns of routing, more jitter). Both route, and the audit prints which one was taken.

I/O timing that nextpnr does and does not check
-----------------------------------------------

nextpnr times the gearing as SCLK registers with fixed figures, not characterised ones: 0.5 ns clock-to-out for IDDRX2F outputs, and 0.1 ns setup for ODDRX2F data, the DELAYF controls and the gearing reset. It treats ECLK as a clock input with no timing attached, ignores the PLLs, and models the primary and edge clock networks with no insertion delay, so it cannot see the skew between ECLK and SCLK at the gearing.

For cards 0 and 2 the SCLK is the divided ECLK from the same edge network, the characterised arrangement. For cards 1 and 3 the ECLK comes through the edge clock network and the SCLK through a DCC and the primary network, and nothing checks that their skew leaves the gearing's internal ECLK to SCLK transfer in its window. The I/O timing budget gives the window that the project's gearing model allows and lists the skew as unknown, with CARD_PHASE as the trim that a host sweep sets on hardware. The ``STOP`` inputs are unconstrained endpoints, and the sequence keeps them away from the reset release by four cycles. The IDDRX2F model spoils a word that changes within 0.5 ns of the SCLK edge that takes it, so a testbench sees code errors outside the window.

Checks
------

==============================  ==================================================================
Command                         What it does
==============================  ==================================================================
scripts/pincheck.py LPF TOP     checks the LPF against the top's ports, pins.frozen and iodb.json
scripts/test_pincheck.sh        good constraints must pass, every case in tests/cases/pins must fail
scripts/freeze_diff.py          pin, bank and I/O standard lines of the LPF against the freeze commit
scripts/test_io_shell.sh        card and egress gearing on PRBS7 streams, Icarus and Verilator
scripts/skeleton.sh             skeleton synthesis, place and route, route audit and packing
==============================  ==================================================================

``pincheck`` takes the top-level Verilog (``rtl/top/vpkt_top.v``, or the skeleton) or ``constraints/top_ports.txt``, the port list of the plan. Each bad case in ``tests/cases/pins`` is a copy of the LPF with one fault and names on its first line the message it must produce.

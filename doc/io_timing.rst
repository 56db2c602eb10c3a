I/O timing budgets
==================

The image meets its external interfaces in four ways. The card lanes are captured by trained input delays and 4:1 input gearing, so a static clock-to-data offset costs nothing and only the dynamic terms count. The egress lanes and their forwarded clocks leave through one edge clock and 4:1 output gearing, and the bridge trains on them. The SPI port is a plain fabric interface clocked by the host's SCLK. The time reference inputs and the resets are asynchronous and pass synchronizers. nextpnr times none of the pin paths against an external clock and models the clock networks with no insertion delay, so the budgets below are worked by hand from the sources in this table.

=====  ===========================================================================================
Mark   Source
=====  ===========================================================================================
R      nextpnr's routed timing report (``report.json``) of run 27, seed 1, the committed
       seed of release 1.1 (1557ad8). That seed met every clock with no hold violation
RP     pad-to-register and register-to-pad delays of the same routed seed (``route_delays.json``)
T8     Project Trellis ECP5 timing database, speed grade 8, cell delays (the worst of its three
       corners)
DS     ECP5 and ECP5-5G Family Data Sheet, DC and switching characteristics
M      measured in simulation, as described with the figure
A      assumed, not yet backed by a data sheet or a measurement
=====  ===========================================================================================

``scripts/floorplan_report.py`` prints every R and RP figure from the seed folder. Release 1.0's budgets took the same figures from run 18, seed 1.

RP input figures include the input buffer delay of T8, and output figures stop at the output buffer. In that run nextpnr gives its global and edge clock nets 0.15 to 1.90 ns to each load, which is its model of the networks rather than their insertion delay, so the budgets carry insertion as an assumed figure.

A margin is what is left of the window after every listed term. Where a term is assumed, the margin is assumed too, and the summary at the end says which budgets rest on assumed figures.

Card inputs
-----------

Each card sends three 8b/10b lanes at 600 Mb/s and a forwarded 300 MHz clock. Every lane passes a DELAYF into an IDDRX2F that samples on both ECLK edges and hands 4 bits a cycle to the card's 150 MHz SCLK. The training sweeps all 128 taps and parks each lane in the centre of its widest error-free run, so the card's static clock-to-data offset, in either direction and of any size, is taken out. A lane that lands a whole bit off is framed again by the comma search. Every lane reaches its IDDRX2F 0.49 ns after its pad, input buffer included (RP), so the routing adds no skew between lanes.

Eye budget
~~~~~~~~~~

==========================================================  ===========  =====  ==============
Term                                                        ps           Mark   Cards
==========================================================  ===========  =====  ==============
unit interval at 600 Mb/s                                   1,667               all
IDDRX2F setup and hold to ECLK (284 + 98)                   -382         T8     all
card transmitter, cable and board jitter and ISI, p-p       -500         A      all
forwarded clock jitter not shared with the data, p-p        -100         A      0 and 2
PLL UL or LL output jitter, p-p                             -150         A      1 and 3
clock-to-data drift after training (voltage, temperature)   -200         A      all
tap quantization of the centre                              -25          A      all
margin, cards 0 and 2                                       460 (+-230)  A
margin, cards 1 and 3                                       410 (+-205)  A
==========================================================  ===========  =====  ==============

A drift beyond the margin shows as code errors. Four error columns within 256 drop the link, and the card trains again, which takes about 14 ms and mutes its flows for that time.

The eye that the training sees, before drift and quantization, is 685 ps on cards 0 and 2 and 635 ps on cards 1 and 3, about 27 and 25 taps. The training refuses an eye narrower than ``MIN_EYE`` (8 taps, 200 ps), so it still accepts a lane whose eye has closed to less than a third of this budget.

The eye terms above are assumed. On a board, each lane's eye is read from its lane margin (specification, Lane margin): the LANE registers give the good and bad outcome of all 128 taps of the last finished sweep, the run that the training chose and the tap it loaded, and LANE_ERRORS counts the lane's code errors since. The host library's margin report reads all twelve lanes in about 0.25 ms without stopping traffic. The width of the chosen run in taps of about 25 ps replaces the eye of this table once a board has been measured, and a run near ``MIN_EYE`` names the lane whose budget is short.

Delay, training and skew
~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =========================================  =====
Item                                     Figure                                     Mark
=======================================  =========================================  =====
DELAYF step                              25 ps                                      A
DELAYF range, 127 steps                  3.2 ns, 1.9 UI                             A
training window per tap                  16,384 SCLK cycles (109 us), 65,536 bits    -
                                         a lane
whole training with the defaults         about 2.1 million cycles (14 ms)           -
lane-to-lane skew from card and board    up to 3 characters (30 bits, 50 ns)        spec
skew added by the DELAYF settings        up to 2 bits                               -
skew the deskew separates                about 36 bits                              M
margin                                   4 bits (6.7 ns)                            M
=======================================  =========================================  =====

The specification allows 3 characters of lane skew at the card connector. The deskew holds a lane's /A/ with at most 4 entries queued and drops it at 5, which separates a real skew of up to about 36 bits from a search that began after the leading lanes' /A/ had passed. The card receiver's testbench passes 100 seeds each at lane offsets of 33, 35 and 37 bits with /A/ columns 8 apart, fails one in 100 at 39 bits and eleven at 41 (the card receiver notes). The DELAYF step and its direction are assumed, and so the range in UI is too.

ECLK to SCLK at the gearing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the IDDRX2F the four bits of a word move from ECLK registers to SCLK registers. For cards 0 and 2 the SCLK is the CLKDIVF output of the same edge clock on the primary network, which is the arrangement the vendor characterises. For cards 1 and 3 the PLL makes both clocks from one VCO. The ECLK reaches the gearing through ECLKSYNCB and the bank's edge clock tree, and the SCLK through a DCC and the primary network (card 1 through X67/Y0/TDCC3 at the top centre, card 3 through X3/Y46/LDCC6). nextpnr gives both networks zero delay, so their skew is not timed at all.

The project's IDDRX2F model transfers the word on an ECLK falling edge fixed by its last reset, and it flips random bits of a word that changes within 0.5 ns of the SCLK edge that takes it. The gearing start releases that reset on SCLK and restarts the edge clock at its next falling edge, so the transfer lands between 0 and 3.33 ns after an SCLK edge, and where it lands repeats every 16 steps (one ECLK period). The start runs after every phase change, so a step's result does not depend on the steps before it.

==================================================================  ====================  =====
Item                                                                Figure                Mark
==================================================================  ====================  =====
SCLK period                                                         6,667 ps
``SCLK_PHASE`` and CARD_PHASE step, an eighth of the 600 MHz VCO    208 ps
range                                                               32 steps, a whole
                                                                    SCLK period
keep-out of the word transfer around the taking SCLK edge           +-500 ps              A
SCLK edge after the last transfer, step ``k``                       3,333 + 208           M
                                                                    ((k - 8) mod 16) ps
bad steps in the model                                              6, 7, 22, 23          M
build default                                                       step 14               M
at step 14, transfer before and after the SCLK edge                 4,584 and 2,083 ps    M
margin to the keep-out at step 14                                   4,084 and 1,583 ps    M, A
skew of the SCLK network against the ECLK network                   unknown
margin on hardware                                                  found by the sweep
==================================================================  ====================  =====

The figures marked M follow from the model and the start sequence. A development bench that stepped one PLL-style card through all 32 steps with the project's stepper and checked three PRBS7 lanes agreed with them to 1 ps. Steps 6 and 7 (and 22 and 23) put the transfer 417 and 208 ps after the SCLK edge, inside the keep-out, and about half of all bits are wrong there. Every other step is error-free. Step 8 is the best placed in time, with the transfer half an SCLK period from either edge, but it is also the step where the SCLK edge meets the ECLK falling edge that the start waits for. Which of the two edges restarts the clock is a race there, and the other outcome puts the transfer on the SCLK edge, so the sweep takes the middle of the run instead.

Here the grown image differs from release 1.0. Release 1.0 built CLKOS at a fixed ``SCLK_PHASE`` of 0 and had no trim, so its budget rested on an assumed window of -1.47 to +4.8 ns around the nominal SCLK edge and could only be closed by a rebuild. The grown image builds step 14 and steps the PLL at run time from CARD_PHASE, so the window is found on the board.

No data sheet figure on this machine gives the silicon's window, so the keep-out is assumed. The skew of the two networks moves the bad steps round the circle. The host finds them with the phase sweep of the specification (Card SCLK phase), which tries every step and reads each card's code-error and loss counts, and the chosen step is the budget's figure for that board. Until a sweep has been run on hardware this budget is not closed, and it stays listed as a known issue.

Gearing into the fabric
~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ========  =====
Term                                           ns        Mark
=============================================  ========  =====
SCLK period                                    6.667
IDDRX2F clock to RXDATA                        -0.353    T8
worst route from an IDDRX2F output (card 0)    -1.92     R
margin before the lane register's setup        4.39      R
=============================================  ========  =====

nextpnr times these paths itself with a fixed 0.5 ns clock-to-out, and every card clock met 150 MHz on that seed (176.9 MHz at least). The worst route is card 0's, 1.92 ns against 1.94 ns in release 1.0, from lane 1's pin at y 41 to its register at x 6, y 19. Cards 1 to 3 take 1.55 to 1.65 ns.

Clock pins
~~~~~~~~~~

The LVDS input buffer and the IDDRX2F ECLK input each need pulses of at least 1,250 ps (T8). A 300 MHz clock has 1,667 ps half periods, so the card's clock may have up to 417 ps of duty-cycle distortion. Cards 1 and 3 feed the clock to their PLL at a 300 MHz PFD frequency, inside the 3.125 to 400 MHz range (DS), with a 600 MHz VCO, inside 400 to 800 MHz (DS).

Egress outputs
--------------

The 16 data lanes and the two forwarded clocks leave through ODDRX2F on one 300 MHz edge clock, bank 2 ECLK0, which reaches bank 3 through its neighbour path. The clocks send the pattern 1, 1, 0, 0, so each is 150 MHz with its rising edge at the first bit of every 4-bit word, at the same instant as the data transitions. Every gearbox leaves reset on the same stopped ECLK edge (see the clock and reset plan), so the word skew between lanes is zero.

At the pins
~~~~~~~~~~~

======================================================  =========  =====
Term                                                    ps         Mark
======================================================  =========  =====
ODDRX2F, ECLK to output                                 977        T8
true LVDS output buffer (data lanes)                    959        T8
LVDS25E output buffer (clocks), taken as LVCMOS25       1,766      A
data lane, ECLK at the gearing to pin                   1,936      T8
forwarded clock, ECLK at the gearing to pin             2,743      A
forwarded clock behind the data at the pins             about 800  A
ECLK skew between bank 2 and bank 3                     +-200      A
======================================================  =========  =====

In the routed run every one of the 18 outputs leaves its ODDRX2F for the output buffer 1.08 ns after the edge clock (RP, nextpnr's own figure for the gearing), so the routing adds no skew between lanes either. The Trellis database has no figure for the emulated output, which drives its pair from two LVCMOS25 buffers of opposite sense. We take the LVCMOS25 output buffer in its place. The resistor network on the board adds a further delay that we do not have. On these assumptions the forwarded clock's edge lands about half a bit after the data transition, but nothing checks it.

What the bridge needs
~~~~~~~~~~~~~~~~~~~~~

Because both ends are ours, the bridge is built to the following rules:

- It multiplies the 150 MHz forwarded clock by four (or recovers 600 Mb/s itself) and trains the sampling phase of every lane on its own, as the card receiver does.
- It word-aligns every lane on K28.5 and deskews the 16 lanes on /A/ columns. The image sends every lane word-aligned, and /A/ columns are at least 9 columns apart, so the deskew is unambiguous for up to 4 characters of skew from the board and the bridge.
- It terminates every pair with 100 ohm, and the clock pairs also need the LVDS25E network beside the image (pin plan).
- It keeps accepting up to 376 columns after it asserts ``bridge_pause`` (specification, Egress link).

The eye budget at the bridge input, per lane:

=============================================================  =========  =====
Term                                                           ps         Mark
=============================================================  =========  =====
unit interval                                                  1,667
PLL LR output jitter with a fabric-routed reference, p-p       -250       A
ODDRX2F and LVDS driver duty-cycle distortion and jitter, p-p  -100       A
board, crosstalk and ISI, p-p                                  -200       A
bridge sampler setup and hold                                  -400       A
margin with per-lane training                                  717        A
clock to data uncertainty for a fixed-phase capture            -800       A
(+-200 bank skew, +-200 LVDS25E delay)
margin with one fixed phase on the forwarded clock             -83        A
=============================================================  =========  =====

A bridge that samples every lane at one fixed phase of the forwarded clock has a negative margin on these assumptions, which is why it must train each lane.

bridge_pause
~~~~~~~~~~~~

``bridge_pause`` is asynchronous. It passes a two-stage synchronizer on the scheduler clock, and the scheduler samples it once a slot. The delay from the pad to the first stage is 3.78 ns with the input buffer (RP), which only shifts the sampling instant. A level must last at least one slot and three scheduler cycles (160 ns) to be seen. A pause that the scheduler sees stops sends from that slot on, and the bridge must take up to 376 columns (6.27 us) after asserting it.

SPI port
--------

The port is SPI mode 0 at up to 25 MHz. The host changes ``spi_mosi`` and ``spi_cs_n`` after a falling SCLK edge, and the image samples on the rising edge into fabric flip-flops clocked by SCLK through its own global buffer (``clk_spi``). ``spi_miso`` changes after each falling edge, through two LUTs that choose between the status byte and the shift register, and the host samples it on the next rising edge. At 25 MHz each window is half a period, 20 ns.

The SCLK pin (B11) has no short route to a DCC, so its buffer is two tiles away (X67/Y0/TDCC1). The insertion delay of the primary network is not modelled, and we carry it as 1 to 4 ns (A).

MOSI and CS_n into the image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==============  =====
Term                                                   ns              Mark
=====================================================  ==============  =====
half SCLK period at 25 MHz                             20.0
host clock to output after the falling edge            -5.0            A
board skew between SCLK and data                       -0.5            A
pad to the farthest MOSI register                      -2.62           RP
SCLK input buffer and insertion, earliest              +0.92, +1.0     T8, A
setup of the slice register                            -0.1            A
setup margin                                           13.7            A
=====================================================  ==============  =====

For hold, MOSI changes 20 ns after the sampling edge, after the host's shortest clock to output (taken as 0) and the shortest pad-to-register path, 2.00 ns (RP). Against the latest clock (0.97 ns buffer and 4 ns insertion) and the board skew, the hold margin is 16.5 ns.

``spi_cs_n`` drives the asynchronous reset of 54 transfer registers through one LUT, and reaches them 2.73 to 3.74 ns after its pad (RP). With 0.29 ns of recovery (R) and the earliest clock, CS_n needs 2.11 ns before the first rising edge, and it needs 2.24 ns after the last one so that its reset cannot reach a register before that edge has been taken. The host must:

- drop CS_n at least 20 ns before the first rising SCLK edge (margin 17.9 ns),
- hold CS_n low for at least 20 ns after the last rising edge (margin 17.8 ns). A write is launched on that edge and survives CS_n rising soon after it, which the control testbench shows at 5 ns,
- keep CS_n high for at least 200 ns between transfers,
- keep SCLK low while CS_n is high (mode 0) and both SCLK phases at least 16 ns. The longest path from a rising to a falling SCLK edge inside the image is 5.05 ns (R, reported as 98.9 MHz).

MISO out of the image
~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==============  =====
Term                                                   ns              Mark
=====================================================  ==============  =====
half SCLK period at 25 MHz                             20.0
SCLK input buffer                                      -0.97           T8
SCLK insertion to the falling-edge registers, latest   -4.0            A
register to pad through the status mux                 -3.65           R
LVCMOS33 output buffer, slow slew                      -2.19           T8
board, both ways                                       -1.0            A
host setup                                             -5.0            A
margin                                                 3.19            A
=====================================================  ==============  =====

The register-to-pad figure is the worst of the seven falling-edge SPI registers that reach ``spi_miso`` (0.40 ns clock to output, 2.21 ns to the output LUT, and 1.04 ns from the output LUT to the pad, R and RP agree). The best is 2.82 ns (RP). The margin is small and rests on the assumed insertion and host setup. A host that samples MISO half a cycle late, as many SPI controllers can, gains 20 ns. MISO changes at the earliest 20 ns plus the input buffer after the host's sampling edge, so its hold margin is about 20 ns.

The first bit of the status byte is always zero and the other three upper bits too, so MISO is steady from the fall of CS_n to the fifth rising edge. The four flag bits are read from core-clock registers without a synchronizer (2.69 to 3.14 ns to the pad, RP), and a bit that changes close to a rising edge can be seen either way. Each flag is sticky, so the host sees it in this transfer or the next.

Read turnaround
~~~~~~~~~~~~~~~

A read is launched on rising edge 24, and the answer must be in the first stage of the SCLK-side synchronizer before rising edge 30, because ``answered`` is taken on edge 32 from the second stage. That is 6 SCLK periods, 240 ns at 25 MHz.

==========================================================  ========  =====
Term                                                        ns        Mark
==========================================================  ========  =====
6 SCLK periods at 25 MHz                                    240
request toggle to ``bus_req`` in the core, worst phase      -31       M
answer toggle and synchronizer setup                        -9        M
left for the access (``bus_req`` to ack)                    200       M
longest access, scheduler register                          -160      M
request and answer toggles, routed (1.13 + 0.96)            -2.1      RP
margin                                                      38        M
==========================================================  ========  =====

We ran ``vpkt_spi`` alone in Icarus with a core bus that answers a fixed time after ``bus_req``. Reads were answered for bus latencies up to 200 ns and returned 0xFFFFFFFF from 208 ns on, at four SCLK-to-core phases, so the port leaves the core 200 ns against the 160 ns that the control testbench measured for the scheduler (152 ns for the time base, 72 ns for the counter RAM). The simulation has no wire delays, so the two toggles' routed arrivals, clock to output included, come off this margin. A slower SCLK widens the window by six times the added period.

10 MHz reference and 1PPS
-------------------------

Both inputs are asynchronous LVCMOS33 and pass a three-stage synchronizer on the 100 MHz time clock. Each synchronized edge captures the time of day, so the capture resolution is one 10 ns cycle. The servo's figures assume each capture within 5 ns of its mean, which the synchronizer gives for any input phase.

====================================================  ======================  =====
Item                                                  Figure                  Mark
====================================================  ======================  =====
shortest high or low level that is always seen        15 ns                   A
10 MHz high and low time                              50 ns, margin 35 ns
1PPS pulse width                                      at least 100 ns
longest gap between reference edges while present     40 cycles (400 ns)
LVCMOS33 input buffer                                 0.92 to 0.97 ns         T8
pad to first synchronizer stage, ref_10m              2.11 ns                 RP
pad to first synchronizer stage, pps_in               2.25 ns                 RP
====================================================  ======================  =====

The 15 ns level is one time-clock cycle and the register's setup, with margin.

The input buffer, the route to the first stage and the clock insertion of ``clk_time`` form a fixed offset between the 1PPS pin edge and the captured time, 2.25 ns less the insertion of ``clk_time``. It is the same every second, so the servo does not see it, and it biases the time of day at the pin by a few ns. It is not calibrated.

Board reset
-----------

``board_rst_n`` is asynchronous. It resets every domain at once through each domain's reset synchronizer and the SPI front end directly, and each domain leaves reset on its own clock. nextpnr reports the worst routed path from the pad into each domain (R):

========================================  ==========================================
Domain of the worst path                  Pad to register, with the OR gate and
                                          recovery, without the input buffer
========================================  ==========================================
card 0 to 3                               1.82 to 2.14 ns
core (SPI port's answer count)            3.98 ns
egress                                    3.28 ns
time                                      1.93 ns
oscillator (phase stepper's reset)        3.30 ns
SPI transfer registers                    3.41 ns (rising edge), 3.57 ns (falling)
========================================  ==========================================

With the 0.97 ns input buffer the farthest of the 103 registers that the pin reaches through logic alone is 4.67 ns from the pad (RP, the core-clock reset synchronizer of the SPI port's answer count), against an SPI register at 5.74 ns in release 1.0. The pin needs a low level of at least 2.5 ns to be seen (T8, LVCMOS33 pulse width). The clock and reset plan asks the board for 1 us and clean edges, because the design has no filter.

Summary
-------

==================================  =============================  ======================================================
Interface                           Margin                         Rests on
==================================  =============================  ======================================================
card lanes, eye                     +-230 ps (cards 0, 2),         assumed card jitter, drift, PLL jitter and DELAYF step
                                    +-205 ps (cards 1, 3)
card lanes, skew                    4 bits (6.7 ns)                simulation
card 1 and 3 ECLK to SCLK           unknown until swept            no figure for the network skew or the gearing window,
                                                                   found by the host's phase sweep
gearing into the fabric             4.39 ns                        run 27, Trellis database
egress, per-lane training           +-358 ps                       assumed jitter, board and bridge figures
egress, one fixed phase             -83 ps                         assumed, so the bridge trains every lane
SPI MOSI and CS_n                   13.7 ns setup, 16.5 ns hold,   assumed host timing and insertion
                                    17.8 ns after the last edge
SPI MISO                            3.19 ns                        assumed insertion and host setup
SPI read turnaround                 38 ns                          simulation and RP routes
10 MHz and 1PPS                     35 ns on the level             asynchronous, no setup relation
bridge_pause, board reset           asynchronous                   synchronizers
==================================  =============================  ======================================================

No figure here was measured on hardware, no vendor timing tool was run, and the insertion delays of the global and edge clock networks are not known.

Eighth place and route: the rebuilt limiter routes on every seed
==================================================================

Runs 5 and 6 routed on one placement of thirteen, and the last overused wires sat in the limiter's blocked-flow terms (``pnr_05_congestion.rst``). The limiter was rebuilt receiver-major: each receiver keeps the set of flows that feed it in distributed RAM, conformance and the blocked word are formed over phases 10 to 3 by 16 lanes in four groups, and the 4,096 mask flip-flops and the 32 x 64 AND-OR are gone (``doc/scheduler.rst``, Receiver limiter). The slot engine was split into files by function and given local reset copies at the same time.

Every run below used ``scripts/pnr.sh`` (static placer, router2, ``--timing-allow-fail`` so that the misses could be read) on a netlist from ``make synth`` (Yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr 0.11.1).

Runs
----

=====  ==========================================================  =====  ==========================================
Run    RTL                                                         Seeds  Outcome
=====  ==========================================================  =====  ==========================================
7      85a1133 with the rebuilt limiter and split slot engine      1, 2   both routed, overuse 0 at iterations 55 and 45
8      12c20a6 (run 7 and the steering servo)                      1, 2   both routed, iterations 53 and 69
9      38d49dc (run 8 and the clock, egress and reset changes      1-4    all four routed and packed, 257 to 470 s
       of ``pnr_07_globals.rst``)                                         of router2
=====  ==========================================================  =====  ==========================================

Router2 took 250 to 300 s in runs 7 and 8, against 735 s for the one routed seed of run 6, and whole runs took about 25 minutes on a loaded machine.

==========  ======  ========  ===========  ===========  =======================  ======================================================================================
Clock       Target  Run 6 s7  Run 7 s1/s2  Run 8 s1/s2  Run 9 s1 to s4           Worst path in run 9
==========  ======  ========  ===========  ===========  =======================  ======================================================================================
card0_sclk  150     169.0     171.9/164.9  178.9/158.1  158.2 to 167.8           met
card1_sclk  150     185.9     166.7/156.1  171.0/163.2  154.1 to 169.3           met
card2_sclk  150     162.7     145.4/179.3  144.1/153.8  154.2 to 178.9           met
card3_sclk  150     151.5     154.1/151.5  145.8/128.9  155.7 to 172.1           met
clk_core    125     90.2      97.6/87.3    93.4/94.8    87.0 to 93.9             ring view register to the far unpackers, builder restart flag, monitor row mask
clk_sched   93.75   79.5      93.7/90.2    100.0/105.2  95.4/76.6/106.4/105.5    seed 2: limiter group register, 12.4 ns on one net
clk_egress  150     141.9     151.7/137.2  135.7/126.0  139.3/165.6/127.4/155.2  seed 1: packet FIFO read reset from the control block across the die; seed 3: arm path
clk_time    100     133.9     128.5/121.8  93.0/88.3    107.1 to 122.3           met
clk_spi     25      98.0      105.2/94.5   108.0/-      83.0 to 101.5            met, on a global
clk_osc     25      235.7     198.1/265.0  220.9/-      206.7 to 218.1           met, on a global
==========  ======  ========  ===========  ===========  =======================  ======================================================================================

Run 9 is the first round of four seeds: every net of every seed routed and packed, the card, time, SPI and oscillator clocks met on all four, the scheduler on three and the egress on two, and no seed reported a hold violation. The core clock missed on every seed, by 25%. Run 8's time clock missed (93.0 and 88.3 MHz) on the servo's register reads, and the time domain met again in run 9 once the control plane's resets were copied locally. ``scripts/seeds_report.py`` on run 9:

::

    clock                     target      seed1      seed2      seed3      seed4
    card0_sclk                150.01    158.23     157.48     164.20     167.79
    card1_sclk                150.01    168.61     154.08     161.58     169.32
    card2_sclk                150.01    164.28     154.20     178.89     178.32
    card3_sclk                150.01    172.09     161.19     155.74     171.26
    clk_core                  125.00     86.98*     93.90*     91.34*     92.00*
    clk_egress                150.01    139.26*    165.62     127.39*    155.18
    clk_osc                    25.00    211.15     218.05     206.74     210.17
    clk_sched                  93.76     95.42      76.63*    106.44     105.53
    clk_spi                    25.00    101.50      90.81      87.55      83.02
    clk_time                  100.00    122.28     107.12     116.14     121.20
    hold violations                           0          0          0          0
    state                                packed     packed     packed     packed

The scheduler met its clock for the first time in runs 8 (100.0 and 105.2 MHz). In run 7 its worst paths were the limiter's pass-group register into the address of every lane's TAT memory and the engine's state-write address, both routed across the die from one register. Run 7 took the scheduler while it was still being retimed, and run 8 its final RTL.

Hold was met on every clock of runs 8 and 9. Run 7 still had the SPI clock on general routing and one hold violation on it (-0.08 and -0.02 ns).

Resources
---------

``scripts/unit_area.py`` on the run 9 netlist, against the requirements' estimates. Cells are counted where their output net's name puts them, so logic between two units lands in the one it drives, and the unpacker and builder figures move between netlists for that reason alone. LUT positions count a CCU2C as two LUT4 and a TRELLIS_DPR16X4 as four.

::

    Unit                                   LUT4  CCU2C  DPR16  LUTpos    est     FF  EBR  est MULT  est
    Ingress link receiver (4)              7344    308    336    9304   6400   4598    0    4    0    0
    Line unpacker, fragment writer (4)     7718    715      0    9148  10400   4015    0    0    0    0
    Fragment store and rings                907     11     42    1097   2400   1209  100   96    0    0
    Receiver burst limiter                 2309    720    544    5925   3500   4403    0    4    0    0
    Timing wheel and scheduler             9515   2716    258   15979   8000  10816   14   10    1    6
    Packet builder, checksums, CRC         2253    151     36    2699   6500   2588    0    4    0    0
    Egress transmitter                     1806     91      0    1988   5000   1523    4    4    0    0
    Flow monitors                          2356    229     59    3050   3000   1689    2    6    0    0
    Time base, SPI port, flow tables       5417   1367     11    8195   3800   6995    2    6    0    2
    Clocks, resets, I/O                     297     73      0     443      0    322    0    0    0    0
    Total                                 39922   6381   1286   57828  49000  38158  122  134    1    8

The scheduler and limiter together are 21,900 LUT positions against 11,500, and the time base, SPI port and flow tables with the servo 8,200 against 3,800. The scheduler's largest parts are the due set (32 flows' bucket counts and late flags), the two search trees and the advance engine. The servo carries its arithmetic on full-width values.

Placement
---------

``pnr_08_placement.png`` is run 9 seed 4, the seed on which every clock but the core met. The scheduler fills the right half of the die between the control block at the top and the store, and the builder is split around it, so the core's path from the store to the egress crosses the scheduler.

Next
----

- The core clock misses by a quarter on every seed. Its worst paths cross the die from the rings and the builder at the store to the far unpackers and the monitors, which the registers at both ends of every inter-unit signal, not in this netlist, are meant to cut.
- The egress met on two seeds of four. Seed 1's worst path is the packet FIFO's read-side reset, driven from a crossing in the control block across the die, and seed 3's the arm path, where the placer pulled the egress control away from the FIFO's read side.
- The scheduler met on three seeds of four. Seed 2 lost 12.4 ns on one net from the limiter's group register, which points at a congested detour rather than logic depth.
- The scheduler and the time base with its servo are both twice their estimates, and the scheduler sits across the core's path from the store to the egress in every placement.

# vpkt: 32-flow video packetizer on LFE5U-85F

The packetizer takes up to 32 uncompressed video flows from four input cards, each on three 600 Mb/s LVDS lanes with a forwarded clock, and sends every flow as paced packets on one 16-lane 7.68 Gb/s egress link. A timing wheel picks the earliest eligible flow for each 128 ns slot, next-send times advance by fixed-point periods that carry their fraction, and a GCRA burst limiter keeps each of 64 receivers within its configured burst. The target is an LFE5U-85F, speed grade 8, in CABGA381, with the pinout frozen in `constraints/`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | link formats, scheduling rule, commits, faults and resets |
| doc/interface.rst | ports, SPI protocol, concurrent requests |
| doc/registers.rst | register tables, generated from `regs/vpkt_regs.yaml` |
| doc/units.rst | module boundaries and the records between them |
| doc/formats.rst | arithmetic for every supported format, store and ring sizing (generated) |
| doc/pins.rst | pin and bank plan |
| doc/scheduler.rst, doc/control.rst | scheduler and control-plane notes |
| doc/design_review.rst | review findings, fixes and what covers them |
| runs/ | records of the place-and-route, out-of-context timing and full-load runs |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog: top, crossings, ingress, core, scheduler, egress, control, generated decoders |
| sim/prims/ | simulation models of the ECP5 primitives, written for this project |
| model/ | bit-exact Python reference model and its tests |
| tb/ | unit testbenches, bus models, top-level testbench and scenarios |
| constraints/ | LPF, frozen pin table, placement regions |
| scripts/ | checks, generators, flow scripts |
| tests/ | test inputs (`cases/`), planted-fault table, known misses |

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the whole design with Verilator, checks the pins and clock constraints against the frozen plan, regenerates the register files and compares them, runs the model's tests, every unit testbench and the thirteen CI top-level scenarios against the model, plants the faults of `tests/faults.csv` and requires each to be caught, and synthesizes the whole design with `synth_ecp5` and packs it with nextpnr. It needs Yosys, nextpnr-ecp5, Verilator, Icarus and Python 3 with pytest, PyYAML and NumPy; `.ci/run` installs the Python packages from Debian.

Outside CI:

| Command | Does |
|---|---|
| `make seeds` | places and routes the whole design on four seeds side by side and packs each bitstream |
| `make pnr SEED=n` | one seed; `PLACER`, `ROUTER`, `PNR_DIR` and `PNR_EXTRA` pass to `scripts/pnr.sh`, and `VPKT_FLOORPLAN=1` adds the store regions |
| `make full` | the full-load top-level run (32 flows, 5.76 Gb/s in, one frame of the largest format), about 40 minutes |
| `make long` | the top-level scenarios kept out of CI for their length: `phases` in four draws and `idle` (about 15 minutes) |
| `scripts/skeleton.sh` | the clocking skeleton that was routed before the pin freeze |

## Status

Figures below name the run or commit that made them. Simulation results are for commit e7a5ce6, on which `.ci/run` passed on a clean clone in 15 minutes. The place-and-route figures come from the RTL of commit 66739dc, which later commits change only in documents, test tables and targets.

| Item | State |
|---|---|
| Specification, interface, register map, formats, review table | written |
| Pinout | frozen after the clocking skeleton routed and packed on four seeds (`runs/pins_freeze.rst`) |
| Reference model | 65 model tests pass; the checker catches 21 planted faults |
| RTL | every unit built at full size: four receivers, four unpackers, 96-EBR store, 32-flow scheduler with 64-receiver limiter, 16-lane transmitter, control plane |
| Unit testbenches | pass, each with planted faults caught |
| Top-level testbench | all 13 CI scenarios match the model on every decision, packet, departure column and counter; `phases` (four draws of card ppm, clock phases and PLL seeds) and `idle` pass outside CI (`make long` on be00888) |
| Full-load run | 32 flows at 5.62 Gb/s in, one whole frame: all 18,432 packets, 18,434 decisions and 96 counters match the model (`runs/full_load.rst`, RTL of 66739dc, 39 minutes) |
| Place and route | the whole design places, routes and packs a bitstream on LFE5U-85F-8 CABGA381 with every net routed, but on one seed of thirteen tried; the others did not converge around a congested patch of the scheduler (`runs/pnr_05_congestion.rst`) |
| Resources | 58,598 of 83,640 logic cells (70%), 38,499 flip-flops, 122 of 208 EBR, 1 multiplier, 44 I/O, 4 of 4 PLLs, 8 DCCA (run 6, seed 7) |
| Timing | cards 151 to 186 MHz of 150 and time 134 of 100 met; core 90 of 125, scheduler 80 of 93.75 and egress 142 of 150 missed; seven hold violations on the SPI clock and oscillator, worst -0.38 ns (run 6, seed 7) |

## Known issues

- **Timing is not met in the whole device.** In the routed run of the present RTL (`runs/pnr_05_congestion.rst`, run 6 seed 7) the core clock reached 90.2 MHz of 125, the scheduler 79.5 of 93.75 and the egress 141.9 of 150. The worst paths are mostly routing: the builder's restart flag into an unpacker's byte count, the scheduler's mask write into a limiter mask enable through the congested patch, and the egress arm flag into the packet FIFO. The four card clocks (151 to 186 MHz) and the time clock (134 MHz) meet their targets.
- **Routing converges on few seeds.** Of the thirteen placements of the last two netlists that reached the router (run 5 seeds 1 to 3, run 6 static seeds 1 to 5 and 7, heap seeds 1 to 4), one routed; a router1 run still had most of its arcs queued after 44 minutes and was stopped. In the routed seed, the one run with congestion maps, the last overused wires (from iteration 80 on) lay among the scheduler limiter's blocked-flow terms, where 32 flows' 64-bit masks meet 64 conformance bits in one cycle. The run record names the fix (masks in distributed RAM, blocked flows over several phases).
- **Hold violations on the SPI clock.** The SPI clock and the oscillator run on general routing. In the routed run nextpnr reported seven hold violations on them, worst -0.38 ns from the SPI shift register into the request data register, where the clock skew is 0.86 ns. The earlier routed run had none, so the result depends on placement; the design must be changed so that it does not.
- **The design is large for the device.** 58,598 of 83,640 logic cells (70%) in the routed run, with the scheduler at about 23,000 LUT positions and 17,800 flip-flops against the requirements' estimate of 11,500 LUTs for the wheel, scheduler and limiter. Its largest parts are the conformance of 64 receivers against two thresholds each slot, the limiter's eight pass lanes, the two search trees and the 32 x 64 mask AND-OR. The scheduler and core resets also reach 9,700 and 7,700 flip-flops on general routing.
- **Out-of-context margins are short in places.** Against a third above each clock: the core reaches 142.9 MHz against 165, the scheduler 113.9 to 125.3 against 125, the egress 199.0 to 201.3 against 200 and the card receiver 195.9 to 211.7 against 200 (`runs/sched_timing.rst`, `runs/ooc_io_timing.rst`).
- **Regions on logic cells cannot legalise**, because packed slices mix units, and regions on the store's block RAMs alone kept the static placer's refinement running for over an hour (`runs/pnr_03_explicit_buffers.rst`). `VPKT_FLOORPLAN=1` turns them on.
- **The steering servo is built in the time base and the control plane only.** The time base steers itself and sends the increment and once-a-second trim to the scheduler (review finding V8 and T1 to T9), and its unit testbench and the model's servo tests pass. The scheduler's `trim_data` port, which `vpkt_top` connects, comes with the scheduler's own change, so the top level does not build without it. The top-level scenarios of the servo (a shortened second, holdover and return under traffic) and the probe records that the checker reads from them are not written yet, so CI runs keep the real second and never see a 1PPS edge.
- **The servo costs about 3,000 LUT4 and 3,100 FF** in the time base (3,284 LUT4 and 3,954 FF with it, 243 and 849 before), mostly 64-bit registers of a control law whose values all stay within 200 ppm of 128 ns; carrying them as 32-bit offsets is the known way to shrink it. Out of context the time clock reaches 137.7 to 152.9 MHz on seeds 1 to 3 against its 133 MHz aim.
- **The present scheduler takes a new increment one slot early.** It uses it from the advance of slot 255 of a 256-slot period (``T(256) = T(255) + I``), where the interface and the model use it from slot 256 (``T(257) = T(256) + I + trim``). The `drift` scenario shows the difference once its timing moves; the scheduler's change with the trim port must follow the interface.
- **Clock skew is only partly analysed.** nextpnr treats the global clock networks as ideal and does not time the edge-clock to PLL-made SCLK phase of cards 1 and 3. It reports hold only where a clock runs on general routing (above).
- **A long idle gap is not simulated.** The state that review finding V1 describes needs 2^31 columns (35.8 s) with every flow idle; the `idle` scenario covers 9 ms, and the 32-bit serial compares are checked only by the model's smoke test.
- **Open review tests:** the register map tests of V2 (derated increment) and V5 (full table writes), the card receiver unit test with skew of V10, and a top-level pause long enough for V11.
- **A register access in the first cycle after a domain reset** cannot be placed through SPI, because a RESET_CTRL reset is shorter than one access. The control unit testbench covers it with a longer reset.
- **Icarus cannot run the top-level testbench** (vvp 13 stops at start-up in the card model), so the four-state run of the release checks is not done.
- **Release checks not yet run:** line coverage, the smoke test on the synthesized netlist, routed-delay bounds for every clock crossing, the I/O timing budget and the clock and reset plan document.
- **Access flags are kept in the core**, so refused writes during a core reset leave no trace (review finding V9).
- **Choices where the specification is silent**, kept in the unit notes: decisions made while the core is in reset are dropped, tau_min is read when a commit is due, and RESTART records follow the time load after a scheduler reset by 33 to 48 slots.

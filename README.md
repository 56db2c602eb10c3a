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

It lints the whole design with Verilator, checks the pins and clock constraints against the frozen plan, regenerates the register files and compares them, runs the model's tests, every unit testbench and the fourteen CI top-level scenarios against the model, plants the faults of `tests/faults.csv` and requires each to be caught, and synthesizes the whole design with `synth_ecp5` and packs it with nextpnr. It needs Yosys, nextpnr-ecp5, Verilator, Icarus and Python 3 with pytest, PyYAML and NumPy; `.ci/run` installs the Python packages from Debian.

Outside CI:

| Command | Does |
|---|---|
| `make seeds` | places and routes the whole design on four seeds side by side, packs each bitstream, prints the resources of each unit and every seed's Fmax and hold, and fails unless the committed seed (`SEED`, 1) and one other meet every clock |
| `make pnr SEED=n` | one seed; `PLACER`, `ROUTER`, `PNR_DIR` and `PNR_EXTRA` pass to `scripts/pnr.sh`, and `VPKT_FLOORPLAN=1` adds the store regions |
| `make full` | the full-load top-level run (32 flows, 5.76 Gb/s in, one frame of the largest format), about 40 minutes |
| `make long` | the top-level scenarios kept out of CI for their length: `phases` in four draws, `idle` and the nine servo scenarios with a shortened second (about 30 minutes) |
| `scripts/skeleton.sh` | the clocking skeleton that was routed before the pin freeze |

## Status

Figures below name the run or commit that made them. Simulation results are for commit ca6ed3f (the CI line below). The place-and-route figures come from the RTL of commit 38d49dc (run 9); later commits change the time base's 1PPS gap counter, the generated decoders' local-hit decode and the testbench.

| Item | State |
|---|---|
| Specification, interface, register map, formats, review table | written; the limiter rebuild and the steering servo were reviewed before their RTL (review tables L and T in `doc/design_review.rst`) |
| Pinout | frozen after the clocking skeleton routed and packed on four seeds (`runs/pins_freeze.rst`) |
| Reference model | 98 model tests pass, the servo's included; the checker catches its planted faults |
| RTL | every unit built at full size: four receivers, four unpackers, 96-EBR store, 32-flow scheduler with a 64-receiver limiter held receiver-major in distributed RAM, 16-lane transmitter, control plane, and a time base that steers itself to the 10 MHz reference and 1PPS, holds over, slews back and trims scheduling time once a second |
| Unit testbenches | pass, each with planted faults caught; the card receiver's runs with /A/ eight columns apart fail and are listed (V10) |
| Top-level testbench | all 14 CI scenarios match the model on every decision, packet, departure column and counter; the nine servo scenarios (lock at +-100 ppm, loss of each reference and both under traffic, return with the slew, a far return, a set, a reference gap, a time reset, the shortest second) pass outside CI |
| Full-load run | 32 flows at 5.62 Gb/s in, one whole frame, all 18,432 packets match the model (`runs/full_load.rst`, RTL of 66739dc); not repeated on the present RTL |
| Place and route | all four seeds route and pack with every net routed, no hold violation on any seed (`runs/pnr_08_limiter.rst`, run 9) |
| Resources | 64,606 of 83,640 logic cells (77%), 38,718 flip-flops, 122 of 208 EBR, 1 multiplier, 4 of 4 PLLs, 10 DCCA (run 9, seed 1) |
| Timing | cards 154 to 179 MHz of 150, time 107 to 122 of 100, SPI and oscillator met on every seed; scheduler 95.4, 76.6, 106.4 and 105.5 of 93.75 (met on three seeds); egress 139.3, 165.6, 127.4 and 155.2 of 150 (met on two); core 87 to 94 of 125 (missed on all four) (run 9, seeds 1 to 4) |
| CI | `.ci/run` passed on a clean clone of ca6ed3f in 19.5 minutes with an empty HOME, on a machine also running four place-and-route seeds and nine servo scenarios |

## Known issues

- **The core clock misses in the whole device** (87.0 to 93.9 MHz of 125 on the four seeds of run 9). Its worst paths cross the die between the rings and builder at the store and the far unpackers and monitors. Registering every inter-unit signal at both ends, with extra stages across the die, is the fix; that work is not in the committed RTL. Out of context the core reached 142.9 MHz against its 165 MHz aim (`runs/sched_timing.rst`).
- **The egress and the scheduler meet on some seeds only.** The egress met on seeds 2 and 4 of run 9; seed 1 lost on the packet FIFO's read-side reset, driven across the die from a crossing in the control block, and seed 3 on the arm path where the placer pulled the control away from the FIFO. The scheduler met on seeds 1, 3 and 4; seed 2 lost 12.4 ns on one net from the limiter's group register. So no seed meets every clock, and the sign-off of the committed seed plus one other is not reached.
- **The design is large for the device.** 64,606 of 83,640 logic cells (77%) in run 9. The scheduler with its limiter is about 21,900 LUT positions against the estimate of 11,500 (due set, two search trees, advance engine), and the time base, SPI port and flow tables with the servo 8,200 against 3,800; the servo carries its arithmetic on full-width values where 32-bit offsets would do. The scheduler lies across the core's path from the store to the egress in every placement (`runs/pnr_08_placement.png`).
- **The 96-receiver limiter is parametric but not built.** The flow-table mask field, the register map, the commit scan and the tolerance check are built for 64 receivers, so review findings L2 and L3 (scrub and mask reads at 96) have no test yet.
- **The trim is tested at the top level and in the time base's unit test**, not in the scheduler's unit cases, whose testbenches tie `trim_data` to zero.
- **Card receiver deskew with /A/ eight columns apart (V10).** With three characters of skew, about one deskew search in 50 pairs a lane with copies eight columns away, the link comes up with mixed columns and drops at the next line's /A/, which costs a retraining. Two unit runs fail and are listed in `tests/known_misses.txt`; a smaller SKEW_LIMIT is the likely fix and has not been made.
- **Regions on logic cells cannot legalise**, because packed slices mix units, and regions on the store's block RAMs alone kept the static placer's refinement running for over an hour (`runs/pnr_03_explicit_buffers.rst`). `VPKT_FLOORPLAN=1` turns them on. No floorplan is used.
- **Clock skew is only partly analysed.** nextpnr treats the global clock networks as ideal and does not time the edge-clock to PLL-made SCLK phase of cards 1 and 3.
- **A long idle gap is not simulated.** The state that review finding V1 describes needs 2^31 columns (35.8 s) with every flow idle; the `idle` scenario covers 9 ms.
- **The first cycle after each domain reset is shown in the control unit testbench only.** RESET_HOLD lets a host lengthen a RESET_CTRL reset, and `tb_ctrl` places a counter read in the first core cycle after a core reset (and sees it refused one cycle earlier). No top-level scenario places an access in the first cycle after each domain's reset, and none shows a refused write during a core reset through the kept access flags (V9 is covered by `tb_ctrl` only).
- **The table writer checks only the fragment sizes of a flow** (at least 75 bytes, as the egress link needs). It does not check that K matches L and F or that F is a whole number of pixel groups, which the specification also requires.
- **Two requests dropped in one host reset** cancel in the request toggle and set no in-reset flag.
- **Icarus cannot run the top-level testbench** (vvp 13 stops at start-up in the card model), so the four-state run of the release checks is not done.
- **Release checks not yet run:** line coverage, the smoke test on the synthesized netlist, routed-delay bounds for every clock crossing, the I/O timing budget, the clock and reset plan document, and the full-load run on the present RTL.
- **Choices where the specification is silent**, kept in the unit notes: decisions made while the core is in reset are dropped, tau_min is read when a commit is due, RESTART records follow the time load after a scheduler reset by 33 to 48 slots, and the table writer takes D from every enabled flow, which makes tolerances generous.

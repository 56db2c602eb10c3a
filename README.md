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
| doc/clocks.rst | clock and reset plan |
| doc/io_timing.rst | timing budget of every external interface |
| doc/floorplan.rst | where the units land, clock resources, closing after a change |
| doc/crossings.rst | clock crossing table, synchronizer kinds and their routed bounds |
| doc/scheduler.rst, doc/control.rst | scheduler and control-plane notes |
| doc/design_review.rst | review findings, fixes and what covers them |
| doc/growth.rst | room for the 96-receiver limiter and the lateness histogram |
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

It lints the whole design with Verilator, checks the pins and clock constraints against the frozen plan, regenerates the register files and compares them, runs the model's tests, every unit testbench and the seventeen CI top-level scenarios against the model, synthesizes the whole design with `synth_ecp5` and packs it with nextpnr, checks every clock crossing of the synthesized netlist against `constraints/crossings.csv`, and plants the faults of `tests/faults.csv`, requiring each to be caught by its check or, for a row marked equivalent, its equivalence proof to pass. It needs Yosys, nextpnr-ecp5, Verilator, Icarus and Python 3 with pytest, PyYAML and NumPy; `.ci/run` installs the Python packages from Debian.

Outside CI:

| Command | Does |
|---|---|
| `make release` | every full-size check from a clean checkout with an empty `build/`: synthesis, then CI, `make seeds`, `make full`, `make long`, `make coverage`, `make netlist-smoke` and `make fourstate` side by side, then `make cdc-routed`; writes `build/release/summary.txt` and fails if any check fails (about two hours) |
| `make seeds` | places and routes the whole design on four seeds side by side, packs each bitstream, prints the resources of each unit and every seed's Fmax and hold, and fails unless the committed seed (`SEED`, 1) and one other meet every clock |
| `make pnr SEED=n` | one seed; `PLACER`, `ROUTER`, `PNR_DIR` and `PNR_EXTRA` pass to `scripts/pnr.sh`, and `VPKT_FLOORPLAN=1` adds the store regions |
| `make full` | the full-load top-level run (32 flows, 5.62 Gb/s in, one frame of the largest format, receivers with their burst limits), about 40 minutes |
| `make long` | the top-level scenarios kept out of CI for their length: `phases` in four draws, `idle`, the nine servo scenarios with a shortened second and `reset_first` (about 35 minutes) |
| `make coverage` | Verilator line coverage of `rtl/` from the CI, long and full-load scenarios, a per-file table, and failure under 90% (`COVERAGE_SET`, `COVERAGE_MIN`) |
| `make netlist-smoke` | the `synth_ecp5` netlist, with the testbench's card training lengths, runs `basic` beside the RTL against the model, and every output port is compared (about 25 minutes) |
| `make fourstate` | Icarus run from power-up with each domain reset alone, failing on any X or Z of 77 control signals after its domain's reset (about 3 minutes) |
| `make cdc`, `make cdc-routed` | the crossing check of the netlist with its bad-input tests (in CI), and the routed delay and skew of every crossing on each seed of `CDC_SEEDS` against its bound |
| `scripts/skeleton.sh` | the clocking skeleton that was routed before the pin freeze |

## Status

Figures below name the run or commit that made them. Simulation and place-and-route results are for the RTL of commit d84d846, which later commits change only in documents and tests, unless a line names another commit.

| Item | State |
|---|---|
| Specification, interface, register map, formats, review table | written; the limiter rebuild and the steering servo were reviewed before their RTL (review tables L and T in `doc/design_review.rst`) |
| Pinout | frozen after the clocking skeleton routed and packed on four seeds (`runs/pins_freeze.rst`) |
| Reference model | the model's tests pass, the servo's included; the checker catches its planted faults |
| RTL | every unit built at full size: four receivers, four unpackers, 96-EBR store, 32-flow scheduler with a 64-receiver limiter held receiver-major in distributed RAM, 16-lane transmitter, control plane, and a time base that steers itself to the 10 MHz reference and 1PPS, holds over, slews back and trims scheduling time once a second; every core-clock signal between the core's units is registered at both ends |
| Unit testbenches | pass, each with planted faults caught, the card receiver's deskew runs with /A/ eight columns apart included (V10); `tests/known_misses.txt` lists none |
| Top-level testbench | all 14 CI scenarios match the model on every decision, packet, departure column and counter, and the egress counters conserve the items written into the packet FIFO (PACKETS + EMPTY_SLOTS + UNDERRUNS + LOST), with two items lost to the resets scenario's mid-turn egress reset |
| `make long` | on d84d846 the nine servo scenarios and `idle` passed, and the four `phases` draws and `reset_first` failed on two testbench faults (the final counter reads did not extend a wrapped plan, and the card probe named a register that the receivers' pipeline had renamed); with those fixed in f54aa83 the five pass when run again |
| Full-load run | 32 flows at 5.62 Gb/s in, one whole frame: all 18,434 decisions and 18,432 packets match the model, worst lateness 1,217 ns, the egress counters account for every item, 2,403 s in Verilator on d84d846 (`runs/full_load.rst`) |
| Place and route | run 18 (`runs/pnr_12_closed.rst`), `make seeds` flow (static placer, router1, no allow-fail option): all four seeds route every net with no hold violation; seeds 1 (committed), 3 and 4 meet every clock and pack, seed 2 misses the core by 0.9 MHz. Run 17 on a318258 met on seeds 1 and 4 (`runs/pnr_11_signoff.rst`). Router2 diverged on half the seeds of runs 10 to 14 (`runs/pnr_10_router.rst`) |
| Resources | 40,164 LUT4, 6,411 CCU2C, 1,541 DPR16X4 (66,658 of 83,640 logic cells, 80%), 46,785 flip-flops, 125 of 208 EBR, 1 multiplier, 4 of 4 PLLs, 10 DCCA (run 18) |
| Timing | run 18, seeds 1, 3 and 4: core 140.1, 143.2 and 127.4 MHz of 125, egress 209.2, 199.4 and 180.6 of 150, cards at least 169.5 of 150, scheduler at least 118.3 of 93.75, time at least 125.6 of 100; seed 2 core 124.2 |
| CI | `.ci/run` passed on a clean clone of dfae87f (RTL of d84d846) in 15.7 minutes with an empty HOME; later commits change only this README |

## Known issues

- **The core has little margin on some seeds.** In run 18 the core clock is 140.1, 124.2, 143.2 and 127.4 MHz on seeds 1 to 4, and seed 2 misses. Its worst path, and seed 3's, was the top-level core reset from its synchronizer straight into the clock enable of the SPI port's bus request in the control block (6.76 ns of route), because the control block used the core reset in logic without a registered copy of its own. The control block and its monitors now take copies of their own (`cdc_reset_copy`), released on the same edge as the core reset, but that RTL has not been placed and routed yet. Seed 2 also took router1 4,820 s against 693 to 1,532 for the others. A change anywhere in the netlist can move a seed across the line (`runs/pnr_12_closed.rst`).
- **The core's own logic misses its out-of-context aim.** Out of context the core reaches 141.0 to 155.1 MHz on seeds 1 to 4 (RTL of d84d846) against the 165 MHz that would leave it a third faster than its clock. The limits there are the store halves' read mux, whose blocks sit up to 50 columns from the half's output register, the rings' commit arbiter and the head stage's accept loop.
- **Some retimed logic is shown only by simulation.** The egress transmitter's early tick terms rely on ticks never coming in consecutive cycles and were checked against the previous transmitter by random simulation (mostly late drops, about 2.5 underruns per packet sent), not formally. Each unpacker byte mux's `offset` copy is registered a cycle late; the unit test cannot tell a copy two cycles late from it, because `offset` changes only on a fragment's last word. The builder's table block and the store use the block RAM's output register, checked only against the project's own DP16KD model.
- **Router2 does not route about half of the placements.** On seed 1 three quarters of its overused wires lie around the block RAM row at y 82 in the lower left, on the rings' nets, and the count grows after iteration 16. The flow uses router1, which routed every seed of runs 15 to 18 and takes 9 to 26 minutes per seed (80 on run 18's seed 2) against 4 to 7 for router2.
- **The design is large for the device.** 66,658 of 83,640 logic cells (80%) and 46,785 flip-flops in run 18. The scheduler with its limiter is about 21,900 LUT positions against the estimate of 11,500 (due set, two search trees, advance engine), and the time base, SPI port and flow tables with the servo and the core's table copies 9,600 against 3,800. Synthesis and packing after the servo's offsets and the table and threshold memories (see Growth, Room made) give 64,019 logic cells (76.5%) and 147 block RAMs, not yet placed. The scheduler lies across the core's path from the store to the egress in every placement (`runs/pnr_12_placement.png`).
- **Egress counter limits.** EGRESS.LOST moves the open items into LOST once the packet FIFO's link has been down for 8 core cycles, so a link loss shorter than that would leave its items open until the next one; every reset the register map can request lasts at least 80 core cycles. The transmitter counts a packet when the last bits of its /T/ column load the output register, a delay (`SENT_DELAY`, 7) that must follow any change of the encoder's latency; the egress unit test's reset sweep fails if it does not. The top-level check counts items and does not match them one by one, and allows PACKETS to differ by one from the packets seen at the bridge within 300 ns of a reset.
- **The monitors' card masks have no write-back bypass.** This is safe because the status scan is granted at most every other cycle, and the control unit test counts any back-to-back access to one card row, but no broken copy has shown that count failing.
- **The 96-receiver limiter is parametric but not built.** The flow-table mask field, the register map, the commit scan and the tolerance check are built for 64 receivers, so review findings L2 and L3 (scrub and mask reads at 96) have no test yet.
- **The first access after a scheduler or time-domain reset lands when the register bridge's link is up, not on the domain's first edge.** The bridge refuses accesses until its link is up, 64 to 66 ns after the release, so `reset_first` places the read on the first core cycle of the link (edge 11 or 12 of the domain) and shows one a core cycle earlier refused. The core, card and egress resets are shown on their first cycle, and a write refused during a core reset is seen in the kept access flags (V9). `reset_first` runs in `make long`, not in CI, and its alignment constants assume no oscillator start phase and no PLL phase seed.
- **Regions on logic cells cannot legalise**, because packed slices mix units, and regions on the store's block RAMs alone kept the static placer's refinement running for over an hour (`runs/pnr_03_explicit_buffers.rst`). `VPKT_FLOORPLAN=1` turns them on. No floorplan is used.
- **Clock skew is only partly analysed.** nextpnr treats the global clock networks as ideal and does not time the edge-clock to PLL-made SCLK phase of cards 1 and 3.
- **A long idle gap is not simulated.** The state that review finding V1 describes needs 2^31 columns (35.8 s) with every flow idle; the `idle` scenario covers 9 ms.
- **Icarus cannot run the top-level testbench** (vvp 13 stops at start-up in the card model), so the four-state run of the release checks is not done. The core's unit testbench runs on Icarus.
- **Three synchronizers take their input from logic, and synchronizer stages are not placed together.** `resets.lock_sync` takes the AND of the two PLL locks, and `ctrl.status_sync` takes `holdover_time` (a gate of two time base registers) and `sched_egress_up` (a gate of four scheduler registers), so each can pass a glitch. nextpnr places the two stages of a synchronizer independently, and the route between them is over 0.2 of the destination period on one, two and seven synchronizers of seeds 1, 3 and 4 of run 18 (at most 2.64 ns). All are known misses of `make cdc` (`runs/crossings.rst`).
- **`spi_miso` is driven from two domains.** During the first byte it shows ACCESS_STATUS from clk_core registers through logic, so those bits are not timed to SCLK.
- **Release checks not yet run:** line coverage, the smoke test on the synthesized netlist, the routed crossing bounds on seed 2 (seeds 1, 3 and 4 are checked), the I/O timing budget and the clock and reset plan document.
- **Choices where the specification is silent**, kept in the unit notes: decisions made while the core is in reset are dropped, tau_min is read when a commit is due, RESTART records follow the time load after a scheduler reset by 33 to 48 slots, and the table writer takes D from every enabled flow, which makes tolerances generous.

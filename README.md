# vpkt: 32-flow video packetizer on LFE5U-85F

The packetizer takes up to 32 uncompressed video flows from four input cards, each on three 600 Mb/s LVDS lanes with a forwarded clock, and sends every flow as paced packets on one 16-lane 7.68 Gb/s egress link. A timing wheel picks the earliest eligible flow for each 128 ns slot, next-send times advance by fixed-point periods that carry their fraction, and a GCRA burst limiter keeps each of 96 receivers within its configured burst. A per-flow histogram bins the lateness of every packet sent, and the SCLK phase of cards 1 and 3 is set at run time. The target is an LFE5U-85F, speed grade 8, in CABGA381, with the pinout frozen in `constraints/`.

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
| doc/host_library.rst | the host library: bring-up sequence, every call, the platform interface |
| doc/growth.rst | the 96-receiver limiter and the lateness histogram: their cost and the room made for them |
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

It lints the whole design with Verilator, checks the pins and clock constraints against the frozen plan, regenerates the register files and compares them, runs the model's tests, every unit testbench, builds the host library, its spidev platform and bring-up tool with warnings as errors and runs the library's tests, runs the twenty-seven CI top-level scenarios against the model (every histogram update and both banks included, `cosim_short` with the host library as SPI host), synthesizes the whole design with `synth_ecp5` and packs it with nextpnr, checks every clock crossing of the synthesized netlist against `constraints/crossings.csv`, and plants the faults of `tests/faults.csv`, requiring each to be caught by its check or, for a row marked equivalent, its equivalence proof to pass. It needs Yosys, nextpnr-ecp5, Verilator, Icarus, gcc and Python 3 with pytest, PyYAML and NumPy; `.ci/run` installs the Python packages from Debian.

Outside CI:

| Command | Does |
|---|---|
| `make release` | every full-size check from a clean checkout with an empty `build/`: synthesis and the pin freeze diff, then CI, `make seeds`, `make full`, `make long`, `make coverage`, `make netlist-smoke` and `make fourstate` side by side, then `make cdc-routed` and `make pll-phase`; writes `build/release/summary.txt` and fails if any check fails (2.5 hours in release 1.1) |
| `make seeds` | places and routes the whole design on four seeds side by side, with each card's FIFO and lane map block RAMs locked at the left end of the block RAM row nearest its lanes, packs each bitstream, prints the resources of each unit and every seed's Fmax and hold, and fails unless the committed seed (`SEED`, 1) and one other meet every clock |
| `make pnr SEED=n` | one seed; `PLACER`, `ROUTER`, `PNR_DIR` and `PNR_EXTRA` pass to `scripts/pnr.sh`, and `VPKT_FLOORPLAN=1` adds the store regions |
| `make full` | the full-load top-level run (32 flows, 5.62 Gb/s in, one frame of the largest format, all 96 receivers with their burst limits), about 40 minutes |
| `make long` | the top-level scenarios kept out of CI for their length: the co-simulations `cosim` (bring-up, flows added and removed while running, a snapshot, every lane's margin, a link test with an inserted error and the full sweep of card 1, all through the host library) and `cosim_sweep` (bad steps across the wrap), `phases` in four draws, `idle` and `idle:1` (receivers 64 to 95 idle for 9.2 ms), the nine servo scenarios with a shortened second, `reset_first`, `phase_sweep` (the CARD_PHASE sweep of cards 1 and 3), `hist_reset`, `hist_board`, `phase_board` and `phase_loss` (the histogram and the phase control through core resets, board resets and a lost card clock), `hist_saturate` and `lane_map:1` |
| `make coverage` | Verilator line coverage of `rtl/` from the CI, long and full-load scenarios, a per-file table, and failure under 90% (`COVERAGE_SET`, `COVERAGE_MIN`) |
| `make top-rules` | builds each broken copy of the core's retiming rules (`tests/cases/core_rules/broken_copies.txt`) into the whole design and fails unless its scenario logs that rule's `invariant` record (about 10 minutes) |
| `make netlist-smoke` | the `synth_ecp5` netlist, with the testbench's card training lengths, runs `basic` beside the RTL against the model, and every output port is compared (about 25 minutes) |
| `make fourstate` | Icarus run from power-up with one flow on each card and each domain reset alone in the traffic, failing on any X or Z of 77 control signals after its domain's reset, on any of 20 valid, enable and request signals that never moves, and on any difference from the model (about 7 minutes) |
| `make cdc`, `make cdc-routed` | the crossing check of the netlist with its bad-input tests (in CI), and the routed delay and skew of every crossing on each seed of `CDC_SEEDS` against its bound |
| `make sw`, `make sw-test`, `make sw-broken` | the host library (`sw/`, C99, `doc/host_library.rst`), its Linux spidev platform and the bring-up tool `vpkt_tool`, built with warnings as errors; the library's table arithmetic against the model for every format and its outcome handling against a scripted platform (both in CI); and outside CI, broken copies of the library that the tests must catch. The spidev platform and the tool have not run on hardware, because no board is attached to this machine |
| `make pll-phase` | unpacks the committed seed's bitstream and requires PLL dynamic phase (DPHASE_SOURCE) on the PLLs of cards 1 and 3 and on no other, and fails on a repacked copy with card 1's cleared |
| `scripts/skeleton.sh` | the clocking skeleton that was routed before the pin freeze |

## Bring-up function (release 1.2 work)

The bring-up image adds the lane margin of every card lane (the 128-tap map of the last finished training sweep in two pages per lane, the chosen run, the tap loaded, a finished-sweep count and per-lane code error counts), the egress link test (line PRBS-7 and coded PRBS-7 on all 16 lanes with an inserted error, every item discarded into EGRESS.LOST while the link stays up), a phase sweep that also rejects a step on its lane eyes, the host library in `sw/`, and the fixes of review findings B1 to B10 (`doc/design_review.rst`, review of the bring-up change), B10 being a commit outstanding through a core reset. The card FIFOs moved into block RAM to make room. The card receiver holds the last two data columns of every frame until its end column, so a line shorter than its header's length loses its last fragment (an empty slot) instead of sending its CRC bytes as video (Specification, Card word). `make release` ran on afe3003 and did not pass: the card clocks miss on both seeds routed, and the full-load run timed out (`runs/release_1_2.rst`). Since then synthesis folds the enable and synchronous reset of registers in control sets of four or fewer into their logic, each FIFO and handshake has one reset OR per side, the parser registers its residue match, the core decoder decodes the address in two registered stages (an access is answered 8 ns later), and `constraints/sync_place.py` locks every synchronizer pair and every reset synchronizer next to the logic they feed (`runs/pnr_20_control_sets.rst`). In 8e5cc6b the histogram's banks are synthesized as blocks with their own output register, the builder's credit count picks between sums formed from registers, and the receivers' input bits and window carry no reset; with these, run 40 meets every clock on the committed seed and on seed 3 (`runs/pnr_21_closure.rst`). `make release` on 8e5cc6b passes every check but `make long` and coverage, which fail on `cosim` and on `reset_first`, whose card check the receivers' unreset input registers break (Known issues, `runs/release_1_2_second.rst`). The figures below name their runs; the RTL and flow of the latest figures are those of 8e5cc6b.

| Target | Figure | Run |
|---|---|---|
| CI | pass, 27 top-level scenarios against the model, 20 planted faults caught (F26 to F28 from the bring-up function) and 7 proven equivalent, 1,614 crossing endpoints against 91 rows with no fault, library built and tested; 25.0 minutes with nothing else running (35.9 minutes on 8e5cc6b beside eight place-and-route seeds) | `.ci/run` on a clean clone of f21f5ae with an empty HOME; later commits change documents only |
| Short card lines | `short_line` (CI): lines short of L by 1, 3, 4 and 6 bytes with pads 0, 1 and 2, for K = 1 and K = 3, each short turn an empty slot and every counter equal to the model's; it fails on the parser that framed payload by L alone. The ingress unit bench sends 80 directed frames (every shortfall 1 to 6 with each pad, longer ones, long lines, aborts and cuts at each column) and checks each frame's card words and event pulses; 50 of them fail on the old parser | CI of afe3003 |
| Lane margin | `lane_map` (CI) and `lane_map:1` (long): every map, run and SWEEPS read with the bracketed read equals the model's eyes, on a card that retrains continuously (reads that met a flip repeated, none torn) and across a clock stopped mid-sweep and a core reset; `lane_errors`: errors planted on named lanes counted on those lanes only | CI of 9b0c60c; `lane_map:1` by its author on the merged RTL |
| Link test | `link_test` (CI): both patterns checked on all 16 lanes from their seeds, line to coded with lock regained, an inserted error counted as 3 bits on the named lane only in each pattern, a commit in the pattern taken at its slot, an egress reset in the pattern, and every decision, packet and counter after it, EGRESS.LOST included, equal to the model | CI of 9b0c60c |
| Host library | table words, receiver words, TAU_MIN and ring layout equal to the model for all 105 formats and 7 mixed tables (17,149 checks), 38 scripted outcome cases (taken, refused, lost, busy, invalid, bad address, in reset, read timeout, retry limit, sweep choices), 56 broken library copies caught | `make sw-test` in CI; `make sw-broken` |
| Co-simulation | `cosim_short` (CI, card 1 stepped through 13 and 14 by the library's sweep routine), `cosim` (bring-up, flows added and removed while running, snapshot, twelve lane reports, link test, the 32-step sweep of card 1, choice 14) and `cosim_sweep` (bad steps 31, 0, 15, 16, choice 7), each with the egress against the model; broken library copies (widest eye, later run on a tie) fail `cosim_sweep` | CI of 9b0c60c; `cosim_sweep` in `make long` on 014f0e3; `cosim` fails there on the bridge's link test window (Known issues) |
| Full-length run | 32 flows, one frame of the largest format: 18,434 decisions and 18,432 packets match the model, worst lateness 1,224 ns, 110,592 burst checks over 96 receivers, every histogram update matches | `make release` on 8e5cc6b, 3,365 s beside the other checks |
| `make long` | 23 of 25 scenarios pass; `cosim` and `reset_first` fail on their listed misses (Known issues) | `make release` on 8e5cc6b, 5,867 s |
| Coverage | 97.68% of 6,238 lines, every file at 90% or more except `vpkt_reg_bridge.v` (82.6%); the coverage check fails because `cosim` and `reset_first` fail inside it | `make release` on 8e5cc6b |
| Netlist smoke and four-state | `basic` on the netlist beside the RTL, every output port equal (1,981 s); four-state: 79 signals, no unknown value, 126 decisions and 102 packets match the model (843 s) | `make release` on 8e5cc6b |
| Resources | 43,170 LUT4, 6,848 CCU2C, 937 DPR16X4, 51,883 flip-flops in synthesis; 67,132 of 83,640 logic cells (80.3%), 52,299 flip-flops, 199 of 208 block RAMs after packing | run 40 seed 1 (8e5cc6b) |
| Closure | met: `make seeds` passes, the committed seed 1 and seed 3 meeting every clock with no hold violation and packing (seed 1: cards 168.5 to 198.1 MHz of 150, core 130.7 of 125, egress 154.7, scheduler 108.6, time 130.3; seed 3: cards 174.9 to 194.6, core 129.6, egress 166.6); seeds 2 and 4 miss cards 0 and 3 (81.8 to 125.8) and the core (104.3 and 115.9). The routed crossing check of all four seeds has no fault (1,614 endpoints against 91 rows; card first stages at most 0.75 ns against 1.33 ns, decision FIFO read pointer skew 0.11 to 0.47 ns against 8 ns), and `make pll-phase` passes on seed 1 | run 40 (8e5cc6b), `runs/pnr_21_closure.rst`; runs 32 to 39 in `runs/release_1_2.rst` and `runs/pnr_20_control_sets.rst` |

## Release 1.1

`make release` ran on a clean clone of 1557ad8 with an empty `build/`, the final RTL of the grown image: the limiter at 96 receivers, the lateness histogram and the run-time SCLK phase of cards 1 and 3, on the frozen pins (`runs/release_1_1.rst`). Every check passed in that one run, with no listed miss, in 8,930 s. Later commits add testbench checks (the core table bench's flush boundary), documents and run records, and change no RTL. The CI figure is `.ci/run` on a clean clone of the commit that holds this README.

| Target | Figure | Run |
|---|---|---|
| CI: lint, self-checking top-level testbench against the model, synthesis, pack | pass: 21 scenarios match the model on every decision, packet, departure column, counter and histogram update, 17 planted faults caught and 7 proven equivalent, 1,677 crossing endpoints against 82 rows with no fault | release, 1557ad8; `.ci/run` on a clean clone of fcde1d5 with an empty HOME in 22.5 minutes (later commits change documents and run records only) |
| Full-length run shows the stated rates | 32 flows, one frame of the largest format: 18,434 decisions and 18,432 packets match the model, worst lateness 1,224 ns, 110,592 burst checks over all 96 receivers, every histogram update and both banks match | release, `make full`, 3,378 s |
| No packet early, none more than 32 packet times late while the load fits | checked on every packet of every scenario | release: CI, long and full-load sets |
| No receiver over its configured burst, at 96 receivers | checked in `burst`, `wrap`, `farload`, `rx96`, `idle:1` (receivers 64 to 95 idle for 9.2 ms) and the full-load run | release |
| Lateness histogram | 16 bins a flow, two banks with epoch tags; every scenario compares each update and both banks with the model and the bins with PACKETS per interval; `hist_snap` (CI), `hist_reset` and `hist_board` (long) read snapshots over SPI, during a core reset and across a board reset; `all32:1` reaches the last bin | release: CI and `make long` |
| SCLK phase of cards 1 and 3 | `phase_step` (CI) steps both cards in mid-traffic with the other cards undisturbed; `phase_sweep` finds the IDDRX2F model's window (step 14); `phase_board` and `phase_loss` keep the phase through a board reset and a lost card clock; the packed image has DPHASE_SOURCE enabled on the two card PLLs only | release: CI, `make long`, `make pll-phase` |
| One card lost mutes only its flows; holdover on reference loss | `cardloss`, `servo_hold` and the servo scenarios pass | release: CI and `make long` |
| nextpnr meets every clock with hold on the committed seed and one of three others, all four reported, no allow-fail option | met: seeds 1, 2 and 4 meet every clock and pack, seed 3 misses card 3 (136.0 MHz of 150); core 139.1, 127.6, 143.8 and 136.2 MHz of 125; no hold violation on any seed | release, run 27 |
| Same pins | 94 pin, bank and I/O standard lines, none changed since the pin freeze (4d20f39) | release, `scripts/freeze_diff.py` |
| Every clock crossing listed, synchronized and bounded in the routed delays | netlist: 1,677 endpoints against 82 rows; routed: every Gray skew, held-data delay and first-stage route inside its bound on all four seeds, no listed miss | release: CI, `make cdc-routed` |
| Timing budget of each external interface, assumed figures marked | written on the grown image's routes (run 27, seed 1); cards 1 and 3 take their window from the CARD_PHASE sweep | `doc/io_timing.rst` |
| 90% line coverage from the testbench | 97.50% of 5,683 lines; every file at 90% or more except `vpkt_reg_bridge.v` (82.6%) | release, `make coverage` |
| Smoke test on the synthesized netlist | pass: `basic` on the netlist beside the RTL, every output port equal | release, `make netlist-smoke`, 2,007 s |
| Four-state run, no unknown control output after reset | pass: 77 signals, no unknown value, with traffic through six domain resets | release, `make fourstate` |
| The bitstream packs | seeds 1, 2 and 4 packed | release, run 27 |
| Hand-off: pin and bank plan, clock and reset plan, floorplan, interface | updated to the grown image, placement figures from run 27 seed 1 | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst`, `doc/interface.rst` |

## Release 1.0

Release 1.0 is the 64-receiver image without the histogram and the phase control. `make release` ran on a clean clone of 718eac1, the RTL of the 64-receiver image (`runs/release_1_0.rst`). Later commits change the four-state bench, the coverage script's unit list, documents and run records. Each target of the requirements:

| Target | Figure | Run |
|---|---|---|
| CI: lint, self-checking top-level testbench against the model, synthesis, pack | pass: 17 scenarios match the model on every decision, packet, departure column and counter, 16 planted faults caught or proven equivalent, crossing check of the netlist | release, 718eac1; `.ci/run` on a clean clone of 58c9a87 in 16.0 minutes with an empty HOME (later commits change documents, run records, the known-miss list, the four-state bench and the coverage script) |
| Full-length run shows the stated rates | 32 flows, 5.62 of the 5.76 Gb/s in, one frame: 18,434 decisions and 18,432 packets match the model, worst lateness 1,220 ns, 36,864 receiver burst checks, egress counters account for every item | release, `make full`, 2,591 s |
| No packet early, none more than 32 packet times late while the load fits | checked on every packet of every scenario | release: CI, long and full-load sets |
| No receiver over its configured burst | checked in `burst`, `wrap`, `farload` and the full-load run (12 receivers of 2 to 8 flows) | release |
| One card lost mutes only its flows; holdover on reference loss | `cardloss`, `servo_hold` and the servo scenarios pass | release: CI and `make long` |
| nextpnr meets every clock with hold on the committed seed and one of three others, all four reported, no allow-fail option | met: seeds 1 and 3 meet every clock, seeds 2 and 4 miss the core by 1.3 and 0.3 MHz, no hold violation on any seed | run 21 in the release; run 20 (31d358f) met on all four |
| Every port has its pin and I/O standard | pass | `make pincheck` in CI |
| Every clock crossing listed, synchronized and bounded in the routed delays | netlist: 1,607 crossing endpoints against 74 table rows, no fault; routed: every Gray skew and held-data delay inside its bound on all four seeds; the first-stage bound broken on three synchronizers, which the release's check had not listed (it failed on its stale known-miss list, and passes with the list of this run) | release: CI, `make cdc-routed` |
| Timing budget of each external interface, assumed figures marked | written; the fixed-phase bridge case is -83 ps on assumed figures and cards 1 and 3's ECLK to SCLK phase is open | `doc/io_timing.rst` |
| 90% line coverage from the testbench | 97.41% of 5,365 lines; every file at 90% or more except `vpkt_reg_bridge.v` (82.6%) | release, `make coverage` |
| Smoke test on the synthesized netlist | pass: 258 packets and 64 counters match, 400,469 port compares, none differ | release, `make netlist-smoke`, 1,571 s |
| Four-state run, no unknown control output after reset | failed in the release on a stale probe name in the bench; after the bench fix (3724582) pass, 77 signals, no unknown value | `make fourstate` |
| The bitstream packs | seeds 1 and 3 packed | run 21 |
| Hand-off: pin and bank plan, clock and reset plan, floorplan, interface | written | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst`, `doc/interface.rst` |

## Status

| Item | State |
|---|---|
| Specification, interface, register map, formats, review table | written; the limiter rebuild, the steering servo and the later change (96 receivers, histogram, card phase) were reviewed before their RTL was final (review tables L, T and H in `doc/design_review.rst`); the bring-up change was reviewed before its RTL (table B, ten findings, each with its fix and test) |
| Host library | `sw/`: C99 on the generated header, no dynamic allocation, one platform interface; tested against the model and a scripted platform, and co-simulated as SPI host of the top-level testbench; not run on hardware |
| Pinout | frozen after the clocking skeleton routed and packed on four seeds (`runs/pins_freeze.rst`) |
| Reference model | the model's tests pass, the servo's, the link test's, the eyes' and the commit rules' through core resets included; the checker catches its planted faults |
| RTL | every unit built at full size: four receivers, four unpackers, 96-EBR store, 32-flow scheduler with a 96-receiver limiter, lateness histogram, run-time SCLK phase of cards 1 and 3, 16-lane transmitter, control plane with exact card, commit and egress counters across resets, and a time base that steers itself to the 10 MHz reference and 1PPS, holds over, slews back and trims scheduling time once a second; the bring-up function: lane margin of every card lane, the egress link test patterns, LINK_TEST and LANE registers, and a commit held outstanding through a core reset, and a card receiver that holds the last two data columns of a frame, so no CRC or pad byte becomes payload |
| Unit testbenches | pass in CI, each with planted faults caught; `tests/known_misses.txt` lists no unit test, and two top-level scenarios outside CI (`cosim`, `reset_first`) |
| Resources | release 1.1, run 27 (1557ad8): 41,291 LUT4, 6,657 CCU2C, 1,225 DPR16X4 (66,533 of 83,640 logic cells, 79.5%), 49,678 flip-flops, 187 of 208 EBR, 1 multiplier, 4 of 4 PLLs; release 1.0 took 63,672 cells (76%) and 147 EBR |
| Timing | release 1.1, run 27: every clock met with hold on seeds 1, 2 and 4; seed 3 misses card 3 (136.0 MHz of 150) (`runs/release_1_1.rst`). Bring-up image, run 40 (8e5cc6b): every clock met with hold on the committed seed 1 and on seed 3, seeds 2 and 4 not (`runs/pnr_21_closure.rst`) |
| Out of context | core on the final RTL 162.0 and 157.0 MHz on seeds 1 and 2 against the 165 aim, 165.2, 164.3, 159.8 and 160.4 before the table's encode split (`runs/ooc_core.rst`); histogram 170.9 and 173.7 at 165 (`runs/ooc_histogram.rst`); scheduler at 96 receivers 131.5 and 128.7 at 125 |
| Room for growth | the grown image packs into 66,533 logic cells (79.5%) and 187 of 208 block RAMs with the limiter's mask copy in block RAM (review finding H2) and the card receivers' resets in logic (`doc/growth.rst`, run 27); the bring-up image packs into 66,694 (79.7%) and 199 block RAMs with the card FIFOs in block RAM (run 32) |

## Known issues
- **Closure holds on two seeds of four, and the static placer still scatters single registers.** Run 40 (8e5cc6b) meets every clock with hold on the committed seed 1 and on seed 3, which is the rule of `make seeds`. Seeds 2 and 4 miss cards 0 and 3 (81.8 to 125.8 MHz of 150) and the core (104.3 and 115.9 of 125): the static placer's legaliser still takes single receiver registers across the die (a decoder `code_q` and `cofactor3` on seed 2, 66 columns from their LUT; a `window` register on seed 4, 62 columns from its lane, though it no longer has a reset), and the histogram's compute logic is placed away from its block RAM. The heap placer on the same netlist (run 41) misses the core on both seeds routed (114.2 and 124.1 MHz), so the placer stays static (`runs/pnr_21_closure.rst`). Runs 32 to 39 are in `runs/release_1_2.rst` and `runs/pnr_20_control_sets.rst`. No ECO or hand edit is used; `constraints/card_place.py` (`VPKT_CARD_PLACE=1`, the card boxes of run 29 on 9b0c60c) and `VPKT_FLOORPLAN=1` stay outside the default flow (`runs/pnr_19_bringup.rst`).
- **A card's lanes take the link's word in the last cycle of their reset.** The receivers' `bits_gear`, `bits_in` and window have no reset since 8e5cc6b, which let run 40 close, so on the edge that releases a lane reset the gearing register already holds the link's word, and `reset_first` fails on every card (`card 0: the lanes took word aa5 on the release edge, in reset`). The specification lets no port take a transfer while its logic is in reset (Faults and resets). The bits are line bits received just before the release, and the lane's framing and decoding, which keep their reset, only start from them at the release, so no symbol is formed in reset; the rule is still broken at the port, and the scenario is listed in `tests/known_misses.txt`. Giving `bits_gear` its reset back (`runs/pnr_21_run42_bits_gear_reset.patch` on 3726a1c) passes `reset_first`, `resets`, the ingress unit bench, `make fourstate` and a clean-clone CI, but its layout, run 42, meets every clock on seed 2 only (seed 1 misses card 3 at 109.2 MHz, the core at 121.4 and the egress at 148.3), so it is not applied.
- **The core's own logic misses its out-of-context aim.** Out of context the final core reached 162.0 and 157.0 MHz on seeds 1 and 2 against the 165 MHz aim (seed 1 on an unpacker's space test, seed 2 on the rings' flush into the grant), and seeds 3 and 4 were not run on it. Before the table's encode split the four seeds gave 165.2, 164.3, 159.8 and 160.4 (`runs/ooc_core.rst`). In the whole device the core meets on all four seeds of release 1.1 (127.6 to 143.8 MHz of 125).
- **Retimed logic rests on rules that are asserted but not proved.** The egress transmitter's early tick terms need ticks never in consecutive cycles, each unpacker byte mux's late `offset` copy needs emits at least two cycles apart, and the monitors' card masks need the status scan at most every other cycle. The core's newer retiming rests on the seven rules in the table below, written at the logic. Every rule is checked in its unit testbench and by an `invariant` record of the top-level probes, and each check is seen to fail on a broken copy of the RTL. `tb/unit/core/run.sh` (in CI) builds each core copy of `tests/cases/core_rules/broken_copies.txt` with its sed script and requires its own `ERR` line, and `make top-rules` (outside CI) builds each copy into the whole design and requires its record in the named scenario (`runs/core_rules.rst`). No rule is proved, so a case that no scenario reaches can still break one.

  | Rule | Unit check (`tb_core.sv`), top record | Broken copy, unit and top scenario |
  |---|---|---|
  | A rings grant implies `commit_valid` of that unpacker | `rings grant ... without commit valid`, `rings_grant` | `grant_before_commit_valid`: `commit_valid` one register behind `eligible`, basic and basic |
  | `ready_popped` is set only while `ready_level` counts the popped record | `rings pop with no record in the ready level`, `rings_pop` | `pop_from_empty_queue`: `ready_valid` without the queue's empty flag, basic and basic |
  | The builder's job fields hold a cycle after a take | `builder job fields changed a cycle after a take`, `builder_take` | `push_into_taken_job`: a push allowed in the cycle that takes the job, basic and basic |
  | The header sums and the handoff hold a cycle after a push | `builder header sums or handoff changed a cycle after a push`, `builder_push` | `slot_load_late`: the slot loaded two cycles after its push, basic and pause |
  | Spill words come only after tails of 5 to 8 bytes | `builder spill word after a tail of ... bytes`, `builder_spill` | `spill_after_four_bytes`: a spill from a tail of 4 bytes, basic and basic |
  | The word counts are set at least a cycle before `S_LOAD` | `unpacker ... word counts changed the cycle before S_LOAD`, `unpacker_counts` | `end_words_in_start`: `end_words` set in `S_START`, basic and basic |
  | The flow and drop code hold until a line's notes have gone | `unpacker ... flow or drop code changed before its notes had gone`, `unpacker_notes` | `code_set_in_notes`: the waiting drop code set in `S_NOTES`, restarts and resets |

- **Rules of the histogram and the phase control that rest on arguments.** The histogram's 4-bit epochs cannot alias while new epochs come at least 40 walk steps apart, which every RESET_CTRL reset and any reset of 42 core cycles or more gives; a shorter core reset (a core PLL unlock) relies on no turn being binned within 320 ns of the core's release, and the `histogram_epoch_alias` probe would flag a breach in simulation. The histogram state, the phase steppers and CARD_PHASE rely on the device loading their power-up values at configuration, not checked on a device. The PLL dynamic phase rules (PHASESTEP acting on its falling edge, PHASEDIR 0 delaying, the pulse widths) come from open-source ECP5 PLL wrappers, not from the vendor's guide, which is not on this machine. H16's test at the top level (`phase_loss`) rests on an assumed device behaviour: the testbench makes the PLL model slip one edge clock period while it relocks after a lost card clock (`+relock_slip`), because the project's PLL model keeps its phase through the loss and the IDDRX2F model already keeps the phase of its last start; with the slip, a copy without the gearing restart fails. H10 is shown by `hist_saturate`, which deposits a bin a few counts below 2^32 from the testbench before traffic crosses it.
- **Block RAMs are simulated with the project's models.** The store, the builder's table block, the core table's entry memories, the histogram's banks (in synthesis) and the limiter's threshold rows use inferred or instantiated DP16KD with their output registers and without collision logic. Yosys's simulation library has DP16KD only as a black box, so the testbenches and the netlist smoke test use the project's DP16KD and MULT18X18D models. That no threshold row or entry is read in the cycle it is written rests on the phase and bank arguments in `doc/scheduler.rst` and the table copy.
- **Router2 does not route about half of the placements**, on the rings' nets around the lower-left block RAM row (`runs/pnr_10_router.rst`). The flow uses router1, which routed every seed of runs 15 to 21, in 8 to 13 minutes a seed in runs 20 and 21.
- **The design is large for its estimates.** The bring-up netlist packs into 66,608 of 83,640 logic cells (79.6%) with 199 of 208 block RAMs (run 29), after the card FIFOs moved into block RAM; with the FIFOs in distributed RAM the lane margin and link test took it to 69,220 (82.8%). The lane margin cost about 1,800 logic cells against an estimate of about 900 (`doc/growth.rst`). The scheduler with its 96-receiver limiter takes about 23,100 LUT positions against the estimate of 11,500 (due set, two search trees, advance engine).
- **Synthesis departs from stock synth_ecp5.** `scripts/synth.sh` runs dfflegalize without synchronous-reset cells on the registers of `rtl/ingress` before synth_ecp5's own, and then folds the enable and synchronous reset of every register in a control set of four or fewer (listed by `scripts/ctrl_sets.py`, registers on kept wires excepted) into its D logic: 1,318 registers, control sets 1,912 to 1,233, 485 LUT4 more on run 33's RTL. It also defines `VPKT_KEEP_GATES`, which keeps one reset OR per FIFO and handshake side as a LUT4 of its own and builds the histogram's two banks as `vpkt_table_block`s with their output register; every other reader of the RTL sees a plain OR and the histogram's behavioural banks, which have the same two-cycle read. The netlist smoke test runs the synthesized banks. The same script serves the whole device, the out-of-context runs and the netlist smoke test.
- **The hand-off documents' margins were worked by hand** from the tables that `scripts/floorplan_report.py` prints for run 27 seed 1; no script checks them.
- **The time base's record link is its closest path.** Run 20's seed 1 gave the time clock 103.6 MHz of 100, on the record link's acknowledge synchronizer through `record_launch` into a clock enable 27 columns away. The release seeds gave 149.8 to 158.0 MHz. Out of context the time base fell from 162.4 to 143.5 MHz with the servo's narrower arithmetic, on the same record crossing.
- **The synchronizer locks rest on a trial placement.** `scripts/pnr.sh` places the design once as a trial, locks each synchronizer's two stages and the LUT tied to the first into one slice, and each reset synchronizer into one tile (`constraints/sync_place.py`), and places again, about 12 minutes more a seed. Every pair and every reset synchronizer goes next to the median of the cells it feeds in the trial (until 8e5cc6b the pairs off the card clocks went to the tile the trial gave their second stage, and on run 37 seed 2 card 0's FIFO write pointer synchronizer sat 73 columns from the fetch logic). The first-stage bounds rest on the routes of each seed, and a locked register can still sit away from logic that the second placement moved.
- **`spi_miso` shows clk_core bits.** During the command byte it carries ACCESS_STATUS straight from clk_core registers. The crossing is listed as `outside` with a bound of half an SCLK period, checked only on the crossing check's test design. The flags are sticky, so the host's capture register acts as the synchronizer.
- **The I/O budgets rest on assumed figures.** The card eye terms, the host's SPI timing, the clock insertion and the emulated LVDS output delay are assumed (`doc/io_timing.rst`). On those figures a bridge that samples every lane at one fixed phase of the forwarded clock has -83 ps of margin, so the bridge must train each lane. nextpnr does not time the edge clock to PLL-made SCLK phase of cards 1 and 3, and no figure on this machine gives it, so that budget is open until a host sweep of CARD_PHASE on hardware has found each card's window (specification, Card SCLK phase).
- **The netlist smoke test is a cut.** It synthesizes the netlist with the synth target's script and options, but sets the four card training lengths to the testbench's values first (production lengths would need about 80 minutes of netlist simulation), runs `basic` only, and simulates no timing. Every output port is compared with the RTL's from each domain's release, because the checker's probes need RTL signals.
- **The four-state run is a cut.** It carries one flow on each card through six domain resets in 842 us of simulated time and checks control signals only, not data buses. Its resets are placed for the card training time of Icarus, and its planted fault (`--broken`) is an unreset register that shows at the scheduler's first release, so only the first 20 us of the plan are run on it.
- **Coverage fails on the co-simulation, and the register bridge is below 90%.** In the release run of 8e5cc6b the testbench reached 97.68% of 6,238 lines, but `make coverage` fails, because it requires every scenario to pass and `cosim` fails on its listed miss and `reset_first` fails (both listed). `vpkt_reg_bridge.v` stays at 82.6%. Its unit bench reaches all 46 of its lines, measured by Verilator with the coverage script's counting, but the coverage script does not include unit benches, and its lines 124 to 131 (a far-domain reset during an access in flight) cannot be reached from the SPI port.
- **Commit outcomes a host must plan for.** A commit now stays outstanding through a core reset (review finding B10), and the host follows the commit sequence of `doc/interface.rst`; the library does. A second commit written while the first is due closes the busy window at the first COMMIT record. An access refused because its far domain reset in flight may already have been performed, so a flow-table write can reach the scheduler's copy and not the core's. A TIME_CTRL.set while a set at the 1PPS is armed leaves the armed load in place. MISO is never tri-stated. `commit_lost:1` does not catch three broken copies (commit_lost suppressed once a taken event arrived, the core flush 16 cycles late, commit_lost gated on the scheduler still showing pending), because at its placement the record dies in the scheduler's own queue before those signals reach the control unit. That the core's bank change reaches it before a COMMIT record after a core reset rests on RTL latencies, not on a test.
- **The commit-lost scenario cannot tell every fault.** A scheduler copy that keeps its commit armed across its reset passed `commit_lost`; the commit was dropped elsewhere and the cause was not found. The checker does not compare the model's commit-lost record, and `host_irq_n` is not logged by the probes.
- **Resets taken directly.** The host reset still drives about 520 asynchronous resets in the control block without a registered copy, and the egress unit's core side (98 flip-flops), the core (29) and the scheduler (2) take the core reset directly.
- **Planted faults.** Rows F6 and F15 had their checks changed after the drawn check missed them (`runs/faults.rst`), and any failing check counts as catching its fault, even one that fails for another reason. F11 and F13 are equivalent and stand as proofs. F19's check was changed at its draw, because the limiter case it named does not exist; F11's proof names the bin unit that the advance now instantiates; F17 left the table with the blind clear it planted.
- **A long idle gap is not simulated.** The state of review finding V1 needs 2^31 running columns (35.8 s) with every flow idle. `farload` loads scheduling time 60 s ahead with every flow idle, but a time load goes through a scheduler reset, which restarts `link free`.
- **Egress counter limits.** EGRESS.LOST moves the open items into LOST once the packet FIFO's link has been down for 8 core cycles, so a link loss shorter than that would leave its items open until the next one; every reset the register map can request lasts at least 80 core cycles. The transmitter counts a packet when the last bits of its /T/ column load the output register, a delay (`SENT_DELAY`, 7) that must follow any change of the encoder's latency; the egress unit test's reset sweep fails if it does not. The top-level check counts items and does not match them one by one, and allows PACKETS to differ by one from the packets seen at the bridge within 300 ns of a reset.
- **The first access after a scheduler or time-domain reset lands when the register bridge's link is up, not on the domain's first edge.** The bridge refuses accesses until its link is up, 64 to 66 ns after the release, so `reset_first` places the read on the first core cycle of the link (edge 11 or 12 of the domain) and shows one a core cycle earlier refused. The core, card and egress resets are shown on their first cycle, and a write refused during a core reset is seen in the kept access flags (V9). `reset_first` runs in `make long`, not in CI, and its alignment constants assume no oscillator start phase and no PLL phase seed.
- **The card training is not kept by its lanes.** Release 1.1's seed 3 missed card 3 on an eye-training register placed 30 columns from its lane, and the same netlist reproduces it (run 28: card 3 at 136.0 MHz on seed 3). `constraints/card_place.py` holds each card's training and lane map logic in a box from the left edge around the card's lane pads and its map block RAM at the left end of the nearest block RAM row, but with it the static placer's final legalisation ran on for over 20 minutes on all four seeds of run 29 and was stopped (a first version that put the block RAM inside the box, where cards 1 and 3 have no block RAM row, stalled earlier). The boxes are therefore applied only with `VPKT_CARD_PLACE=1`, and run 29 was placed without them. The fix that the cause asks for, by structure or by a constraint that legalises, is open. Regions on the store's block RAMs alone kept the static placer's refinement running for over an hour (`runs/pnr_03_explicit_buffers.rst`), and `VPKT_FLOORPLAN=1` still turns them on.
- **A line one or two bytes short with a wrong CRC as well keeps its CRC bytes.** The receiver finds a line one or two bytes short of its L that still fills the expected data columns only by its CRC matching the residue of another pad count. If that CRC is also wrong, no residue matches, and the line is taken as a CRC error of a line of the right length, so its last fragment is sent with one or two CRC or pad bytes as payload. The specification states this (Card word). The testbench's card model plans no such line, and the ingress unit bench checks it with three directed frames.
- **STALE after a SKIP differs between the model and the RTL.** The head stage (`rtl/core/vpkt_head.v`) counts FLOW.STALE for every fragment before a SKIP's tag that it drops, as for a SEND, and the register reference says so. The model's SKIP drops those fragments without counting them. The scenarios that read STALE (`commit`, `lateline`, `longpause`, `pause`, `refuse`) pass, so none of them reaches the case, and no scenario is written for it.
- **Choices where the specification is silent**, kept in the unit notes: decisions made while the core is in reset are dropped, tau_min is read when a commit is due, RESTART records follow the time load after a scheduler reset by 33 to 48 slots, and the table writer takes D from every enabled flow, which makes tolerances generous.
- **Bring-up function: what was not run or rests on assumptions.** The host library, the spidev platform and the tool have not run on hardware. The library's sweep waits and retry bounds are the specification's board figures. The co-simulations check the lane report against the words read over SPI and its own map, not against the eye model, and their run lengths are fixed by the plan, so a timing change stops them with a clear error. The link test's pattern start column is taken from the bridge, and only a line pattern started from traffic has run; a coded pattern started from traffic and a pattern started while the egress is out of step are untested. In the testbench the DELAYF model under Verilator loses edges once its delay exceeds the shortest bit, so taps from about 67 up are bad in every top-level run and only about one bit of taps carries an eye (the eye model follows it). The card FIFOs' 36-bit block RAM ports assume that bits 17:0 enter on DIA and leave on DOA and that the read clock enable holds the output latch, as Yosys maps them; neither is checked on a device. `make release` ran on 8e5cc6b and failed only on `make long` and coverage, through `reset_first` and `cosim` (`runs/release_1_2_second.rst`).
- **Link test after a reset, by crossing delays only.** After an egress or scheduler reset with a pattern still selected, the mode record reaches the transmitter ahead of the scheduler's first link sync only because its crossing is faster (about 100 ns against 120 ns or more). If the sync won, the scheduler would wait up to 256 slots (about 33 us) for its next sync, because it does not restart that wait when the link drops. Out of context the egress reached 216.6, 213.5 and 209.0 MHz on seeds 1 to 3 with the link test (193.8, 215.3 and 210.0 before).
- **The full co-simulation fails its link test check.** In `make long` on 014f0e3, `cosim` fails with one error, that the pattern written at 16,470,020 ns never reached the bridge: the host program writes LINK_TEST, and the bridge model opens its pattern windows only from a `link_test.plan`, which a co-simulated run does not write. It is listed in `tests/known_misses.txt`. `cosim_sweep` passed in the same run, and `cosim` had passed by its author before the bridge checks were merged.
- **Planted faults of the bring-up function.** F26 (lane map, a read flag set in reset) was missed by the first run of its check; the lane map bench then gained a check that no map answers without a read in flight, which the port's OR of the four cards needs, and now catches it. F27 (library sweep) and F28 (link test) were caught at their first run. The new rows were drawn with the value-changing operators only.
- **The CI time is over its aim.** The clean-clone CI of 63b3024 took 28.0 minutes beside one place-and-route seed, that of afe3003 49.3 minutes beside the release run, that of 9b0c60c 37.5 minutes beside four place-and-route seeds, the landing CI of 2c36188 35 minutes, that of 8e5cc6b 35.9 minutes beside eight place-and-route seeds and 73.6 minutes inside its release run, and that of f21f5ae 25.0 minutes with nothing else running; release 1.1's took 22.5 on a quiet machine. The bring-up adds five CI scenarios and the library's build and tests, and the short-line change one scenario and 80 directed ingress frames. It has not been brought back to about 20 minutes.

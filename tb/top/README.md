# Top-level testbench

The testbench drives only the ports of `vpkt_top`: four card models, the SPI host, the oscillator, 10 MHz reference and 1PPS, the board reset, and a bridge model that decodes the 16 egress lanes and drives `bridge_pause`. A scenario generator in `tb/scenarios` writes every plan into a run folder, the Verilator binary (built once in `build/verif/obj_top`) runs them, and `vpkt_check.py` places the stimulus on the slot grid, runs the reference model and compares.

```
scripts/run_top.py                 # the CI set
scripts/run_top.py basic commit    # named scenarios, full for the full-load frame
scripts/run_top.py --models        # bus models against each other
scripts/run_top.py --selftest      # the checker must catch every planted fault
scripts/run_top.py --check-only basic
```

## Scenarios

| Name | What it covers |
|---|---|
| basic | 4 cards, 2 flows each, pixel groups 3 to 15, F not a multiple of 8, frame number passing 65535 |
| all32 | 32 flows due in one slot at 1 us spacing, every packet within 32 packet times (R2) |
| all32:1 | 32 flows due in one slot with one fragment of 1,388 to 1,392 bytes each, so the last packets start about 30 packet times late and reach histogram bin 15 (G3, H12) |
| burst | receivers with bursts 1 and 2, flows fanned out to several receivers, short and long pauses (R3, R5) |
| pause | pauses of one slot, a few packet times, and past the lateness limit |
| rx96 | the burst traffic on receivers 0, 31, 63, 64, 70 and 95, with bursts of 1 and 2 on both sides of 63/64, over five frames and three pauses; receiver words 96 and 127 written with the bad-address flag read and cleared, then a commit of the bank they would alias into, so a decoder that passes them through changes receivers 0 and 31 from frame 7 (G2) |
| drift | oscillator 5 ppm fast, slot increment 800 ppm high, 10 MHz outage (R1) |
| wrap | scheduling time loaded a few slots before a carry out of bit 31, then of bit 16 alone (R9) |
| commit | flows added, removed, restarted with a new format and a reused ring, mid-line and mid-frame (R7) |
| cardloss | card clock stopped and card lanes held low, each across an active period |
| resets | card, core, scheduler and time base reset alone in mid-traffic, between two turns, each followed at once by a register access (R6, R8); the egress reset twice, in the middle of a turn with one packet on the link and one in the packet FIFO (EGRESS.LOST must read 2), and 67 ns after a packet's last column while its count crosses to the core |
| spi_cs | every write with CS_n raised 20 ns after the last SCLK edge, tables included |
| reset_first | outside CI (`make long`, about 110 s): each card, the egress, the core, the scheduler and the time base reset alone in mid-traffic with RESET_HOLD at 100, with a transfer on each domain's port placed on its release (see below); a shadow table write refused during a core reset and the in-reset flag read after it (R6, V9) |
| lateline | a line after its turns (empty slots, then stale), a missing line, a line that comes after its turns were skipped as late; the bins of the flows with empty slots must sum to FLOW.PACKETS, not to PACKETS + MISSING (G4) |
| hist_snap | eight flows with snapshots over SPI in mid-traffic: the first after power-up (valid 0), a second (valid 1) followed at once by a third that meets the clear and is refused (HIST_FLAGS.refused set, count unchanged, then cleared), the frozen bins of three flows read, a core reset (valid 0, count kept, frozen words unchanged), and two snapshots after it (valid 0, then 1) with the frozen bins read again (G1, H6, H8) |
| phase_step | eight flows on four cards; card 1 is stepped from 14 to 19 and later card 3 from 14 round to 9 with CARD_PHASE writes in mid-traffic, each card withholding its lines until it has trained again; CARD_PHASE_STATUS, CARD_PHASE and CARD.STATUS read after each |
| hist_reset | outside CI (`make long`, about 105 s): eight flows, two snapshots, then a core reset of 50 us (RESET_HOLD 1,250) in the blanking, in which a snapshot, a HIST_STATUS read, a HIST read and a HIST_FLAGS read are placed after the 4.1 us walk has ended; each must be refused by the core decoder with in_reset and leave no flip, and afterwards HIST_STATUS reads valid 0, busy 0 and the count kept, and two more snapshots read valid 0 and 1 (H7) |
| hist_board | outside CI (`make long`, about 115 s): three snapshots, then board_rst_n low for 2 us between two turns of every flow with counts in the live bank; the flows restart from their first frame on the new time of day, HIST_STATUS reads valid 0 with the count kept, the frozen words are read again, and the next two snapshots read valid 0 and 1 (H5) |
| phase_board | outside CI (`make long`, about 140 s): cards 1 and 3 stepped to 19 and 9 by one CARD_PHASE write and carrying traffic, then a board reset after the last turn of a frame; CARD_PHASE must read 0x0E0E, both PLL models must end at step 14 after exactly 27 and 5 pulses, and both cards must come back and carry traffic (H14) |
| phase_loss | outside CI (`make long`, about 120 s): card 1 stepped to 25, then its clock stopped for 2 us in the blanking, so its PLL loses lock, and while it is unlocked the PLL model's edge clock loses one period against SCLK (`+relock_slip=1`); only the gearing start after the relock puts the word transfer back, because one edge clock period off it lands 208 ps before the SCLK edge at step 25; the card must come back at step 25 with no pulse and carry traffic, and a copy without the start after a relock fails (H16) |
| hist_saturate | outside CI (`make long`, about 70 s): four flows; in a blanking the testbench sets flow 0's bin 0 of the live bank to 0xFFFFFFFD (`+hist_deposit_*`), and the next frame's six turns take it to 0xFFFFFFFF at the second and hold it there; in the next blanking HIST_FLAGS.saturated reads 1, the host clears it and reads 0, a snapshot freezes the bin and its HIST read returns 0xFFFFFFFF, and the new live bank sets no flag; the model's histogram takes the same deposit (H10) |
| lane_map | each lane of every card with its own eye (card model zones and offsets), every map read with the bracketed read and compared with the model's: card 0 stopped twice, the second stop cutting a sweep short, with its pages and SWEEPS read unchanged through the cut sweep, during the stop and through the next sweep, which flips; card 2 with a dead lane training again back to back while its other eyes alternate, read continuously, with brackets that meet a flip recognised; a core reset with card 2 stopped, a LANE read refused inside it, card 2's SWEEPS reading 0 and its words refused until its clock returns, and every page kept (B3) |
| lane_map:1 | outside CI (`make long`, about 2.9 ms simulated): as lane_map, with card 2 read through six eye changes |
| lane_errors | code errors planted in idle characters of named lanes while the links run, one lane of card 0, one lane and then a column on two lanes of card 2, card 3 before and after MON_CLEAR.clear_cards; every LANE_ERRORS and SYMBOL_ERRORS read equals the plan |
| phase_sweep | outside CI (`make long`, about 11 ms simulated): the host sweep of the specification on cards 1 and 3 together, all 32 steps and then the chosen one, with one flow on card 0 throughout |
| cosim_short | about 135 s (1.9 ms simulated): the host library as SPI host (see Co-simulation): bring-up, two flows on cards 0 and 2 staged and committed, the lane margin of card 1, the library's sweep routine on card 1 over steps 13 and 14 (choice 13) with the flows running, a histogram snapshot (valid 0), the flows stopped by a commit in their blanking, and the counters |
| cosim | outside CI (`make long`, about 20 minutes, 17 ms simulated): the host library's bring-up, the lane margin of every card, three flows, one removed and one added while running through the library's change at a frame start, two snapshots with the frozen bank read back, the full sweep of card 1 (choice 14), the coded link test with one error inserted on lane 5, and the counters |
| cosim_sweep | outside CI (`make long`, about 15 minutes, 12.5 ms simulated): the library's full sweep of card 1 with `+pll_step_origin=7`, so the IDDRX2F model's bad steps are 31, 0, 15 and 16; the runs 1 to 14 and 17 to 30 are equal and the library must choose step 7, the middle of the one that starts lower (B1) |
| errors | CRC errors, aborted lines, a line whose length disagrees with the table |
| short_line | lines short of their header's length by 1, 3, 4 and 6 bytes (pads 0, 1 and 2, some filling the expected columns) for K = 1 and K = 3, and one line short by 155 bytes; each short fragment's turn is an empty slot, the earlier fragments of a K = 3 line are sent, and LENGTH_ERRORS, CRC_ERRORS, MISSING, PACKETS and LINES equal the model's |
| refuse | a commit refused because receiver 1 of an enabled flow is one column below `TAU_MIN`, a shadow write refused while it is pending, the flags read as a host would, then the corrected commit taken (V4) |
| commit_lost | table A taken a frame before a scheduler reset, which leaves IRQ_FLAGS.commit_lost clear; then a commit that removes flows 1 and 2, due in the frame after a second scheduler reset, lost to it: commit_lost set with commit_taken clear, STATUS showing the old bank and no commit_busy, the flag cleared and read clear, and the same commit repeated without a shadow write and taken a frame after the lost one was due, with the turns of flows 1 and 2 in that frame compared with the model; IRQ_ENABLE.commit_lost is written and read back, and `host_irq_n` is not observed |
| commit_lost:1 | a commit outstanding through core resets (B10): table C written, then a core reset before its time, after which STATUS.commit_busy still reads 1 and a shadow write (a new destination for flow 0) is refused with the busy flag, then a scheduler reset before the time loses it with commit_lost set, commit_taken clear, the old bank and no commit_busy, and the repeat is taken; table D taken by the scheduler in the middle of a 15.6 us core reset (RESET_HOLD 390), read after the release as the new bank with commit_taken set and no busy or lost flag; table E taken by the scheduler and a scheduler reset on the oscillator edge 20 to 60 ns into the slot of its COMMIT record, before the core passes it, read as commit_taken and commit_lost both set with the old bank and table D's flows restarted, then repeated and taken |
| link_test | eight flows with the line PRBS-7 pattern selected while packets are queued and one is on the link, an egress reset in the pattern after which it starts again from its seeds, an error inserted into lane 5, a switch straight to the coded pattern with an error inserted into lane 12, a commit written and due in the coded pattern that removes flow 7 and adds flow 8 on its card slot, a shadow write accepted after it, and the pattern left; LINK_TEST_STATUS, LINK_TEST and STATUS are read in and after the pattern, and the egress counters, LOST included, are compared with the model |
| cov_regs | the reset values of the core, scheduler and time registers read before any write, every live register read, rw registers written and read back, four unmapped addresses with the bad-address flag in ACCESS_STATUS and in the status bytes, the board reset released and asserted again before its final release, two flows with a CRC error and one ring in words 4,096 to 6,143 of its partition, which no other scenario reaches, a table word read as zero, a write to a counter ignored, and MON_CLEAR of one flow, of every flow and of the card counters |
| phases | the basic traffic with card rates, card clock phases, the oscillator phase and the phase of every PLL drawn from a fixed seed; `phases:1` to `phases:3` are further draws (R4) |
| idle | every flow disabled for 9 ms with a 400 us pause inside, then enabled again with one flow past the wheel's horizon (V1) |
| idle:1 | outside CI (`make long`): as idle, with every flow also fanned out to a receiver above 63 (64, 74, 84, 94) and 9.2 ms of link time in the gap, so a receiver that the scrub misses wraps its 20-bit compare and its flow is skipped as late after the gap (L2) |
| farload | every flow stopped, the time of day set 60 s ahead and the scheduler reset, so that it loads a scheduling time past 2^35 ns and far past the wheel's horizon with nothing enabled; the flows then start again on the new time, one of them past the horizon, and two due together share a receiver whose tolerance is above link time, so its thresholds wrap below zero in the limiter (V1, as far as a time load reaches it) |
| longpause | a 400 us pause with 8 flows and 625 MB/s coming in, past the 273 us of raw store capacity: turns skipped as late from 48.9 us into the pause, rings sized by the format tables never full, two rings sized for the schedule alone dropping lines, every turn sent again from 100 us after the pause (V11) |
| full | outside CI: 32 flows at 97.5% of every card link for a whole 576-line frame, each flow feeding six receivers, which together use all 96 (a monitor of its own below 64 and one above, a viewer of its slot, a recorder of its card, and receivers shared by two and by eight flows), with the increment and tolerance that the table writer derives and TAU_MIN at D, burst check on; `full:N` runs a frame of N lines |
| servo_lock | outside CI: the servo locks from power-up with the oscillator 100 ppm fast (`servo_lock:1` 100 ppm slow), 1PPS period 250 us, eight flows running; LOCKED at the sixth update, steady-state phase error from the twelfth (T2, T7) |
| servo_hold | outside CI: in traffic, the 10 MHz alone, the 1PPS alone and both are lost and return; holdover flag, interrupt and servo state read over SPI, the holdover average and the phase moved over each outage against the drift figure (T2, T5) |
| servo_return | outside CI: both references lost, the 1PPS returns 95 ns late and is lost alone during the slew; the time of day slews at most 100 ppm against the reference (T5, T8); `servo_return:1` returns 130 us late, past a quarter period, and the servo holds with SERVO_STATUS.far until the host sets the time (T9) |
| servo_set | outside CI: TIME_CTRL.set in LOCKED, then a 10 MHz loss held against the drift figure (T1) |
| servo_gap | outside CI: a 250 ns 10 MHz gap in LOCKED, then a loss held against the drift figure (T4) |
| servo_reset | outside CI: the time domain alone reset in LOCKED with the oscillator 100 ppm fast; the first record after it carries no trim (T3) |
| servo_short | outside CI: the shortest PPS_PERIOD (250 us) with the oscillator 87.5 ppm slow; lock and steady-state phase error (T6) |

## Plans and logs

Every plan is a text file with one row a line.

| File | Row |
|---|---|
| `cardN.cfg` | ppm, lane skews in symbols, and optionally the start phase of the card clock in ns; then optional rows `eye LANE ZONE OFFSET FROM` (ps, ps, ns), `dead LANE` and `corrupt LANES FROM COUNT GAP` (lane mask, ns, errors, columns), described below |
| `cardN.plan` | earliest send ns, slot, flags (1 first, 2 last line), frame, line, length, error (1 CRC bit, 2 abort, 3 clock stop, 4 lanes low; for 3 and 4 the length is the outage in ns), and optionally the payload bytes that the line lacks against its length field (error 0 only; the CRC covers the bytes sent and the pad fills the last column) |
| `spi.plan` | start ns, command, word address, data, SCLK half period ns, CS_n hold after the last rising edge ns |
| `pause.plan`, `reset.plan` | ns, level |
| `timing.cfg`, `timing.plan` | oscillator ppm, 1PPS period ns, 1PPS width ns, and optionally the oscillator start phase in ns; outages as ns, source (0 reference, 1 1PPS), level; source 2 moves every later 1PPS edge by the level in ns |
| `link_test.plan` | ns, mode: the bridge closes its open check window and opens one for the mode (0 none, 1 line PRBS-7, 2 coded PRBS-7) |
| `plusargs` | extra simulator arguments, one a line, such as `+pll_phase_seed=N`, which shifts each PLL model's outputs by its own fraction of a reference period, `+relock_slip=C`, which makes the edge clock of card C's PLL model (1 or 3) lose one period 100 ns after each loss of lock, and `+hist_deposit_ns=T` with `+hist_deposit_flow`, `+hist_deposit_bin` and `+hist_deposit_value` (hex), which writes that count into the live bank at the first core falling edge after T |
| `cosim.cfg` | what the host program configures in a co-simulated run: its script, the library's waits, the testbench time of each phase, every flow as a raster (width, active and total lines, interlace, rate as a fraction, packing, fragment bytes) with flow, card, slot, first start, first frame, receiver mask, destination and epoch, each table's commit time, the sweep's card and steps, and the run's end |

Without eye rows every lane changes on its bit edge, half a bit before the forwarded clock edge, as in every scenario before the lane margin. An `eye` row puts the lane's edges `OFFSET` ps after the bit edge, alternately early and late by half of `ZONE`, from the first column at or after `FROM`. A DELAYF tap whose sampling point falls inside the zone takes a wrong bit at every other edge, and one outside it never does. `dead` sends K28.5 in every fourth character and ten ones in the others, so the comma wait ends at once and every tap is bad. `model/vpkt_model/eyes.py` gives the expected map of a lane from these settings, the card's rate and the 25 ps taps. Under Verilator the DELAYF model loses edges once its delay passes the time between two input edges, so every tap whose delay exceeds one bit less the zone is bad as well (tap 67 and above for a lane without a zone). A `corrupt` row replaces /I/ in `COUNT` idle columns by D.3 with A7, a code error that leaves the running disparity where /I/ leaves it, on the lanes of the mask, from `FROM` on and at least `GAP` columns apart.

The card model logs these rows in `cardN.log` as it takes them:

| Record | Fields |
|---|---|
| `eye` | time of the column that takes the row, lane, zone ps, offset ps |
| `dead` | lane |
| `corrupt` | time of the column that carries the error, lane mask, errors planted so far |
| `line` | plan row, slot, flags, frame, line, length, error, start and end time of the frame, payload bytes lacking |

The PLL model of cards 1 and 3 keeps running through a clock stop and comes back at another phase, so a scenario that compares maps after a stop stops card 0 or 2.

An aborted line stops after half its payload and the next line follows at once, so an abort is never the last row of a card. Loss rows act at their time even inside a line, which is then cut. The 1PPS period is a run parameter, so a run can shorten the second, and the time base must be built to match. The CI runs keep the real second.

The probes (`probes.svh`) log the scheduler's release, its slot grid, every decision as it is written with its slot and phase, the scheduling time after each load, each increment record with its trim and each commit request, and the pause, egress, core and mute levels as each slot takes them. From the time base they log the records that the specification names under Time base and steering, Verification, taken from the registers of `vpkt_servo` in the time-clock cycle after its done pulse:

| Record | Fields |
|---|---|
| `servo` | time, state at the start, `e` and `f` (signed decimal), `f_valid`, `m` (64-bit two's complement hex), `m_valid`, the latched PPS_PERIOD, kp, ki, average shift, SLEW, lock window, lock count and trim limit, then sent, `I` (hex), trim (40-bit two's complement hex) and the state after |
| `servo_event` | time, `hold`, `back`, `set`, `enable`, `disable` or `manual`, sent, `I`, trim |
| `time_reset` | time, level of the time domain's reset |
| `increment` | time, slot, increment (32.32 hex), trim (40-bit two's complement hex), as the scheduler takes the record |

The probes also log an `invariant` record (time and name) whenever a pulse that retimed logic relies on comes in two consecutive cycles: the transmitter's column tick (`egress_tick`), an unpacker's emit (`unpacker_emit` with the card), the monitors' status-scan grant (`monitor_scan`) and an update of one card or egress row of the monitors (`monitor_card_row` with the unit). They read `tick` and `control_reset` of `vpkt_egress_tx`, `emit` of each `vpkt_unpacker`, and `stat_grant`, `op_update`, `op_row`, `s1_update` and `s1_row` of `vpkt_monitors`.

The histogram's probes give the testbench both banks without SPI. `probe_hist_word(bank, flow, bin)` returns the word that a host read of HIST would give for that bank, with the tag rule applied (a word of an earlier epoch reads 0). An update reaches its word five core cycles after its `hist_update` record, so a bank is read through the function once that has passed. The levels `probe_hist_live` (live bank), `probe_hist_epoch` (its epoch), `probe_hist_busy`, `probe_hist_valid` and the count `probe_hist_flips` (flips since the start of the run) follow the histogram, and these records are logged:

| Record | Fields |
|---|---|
| `hist_update` | time of the core edge at which the histogram takes an update, flow, bin, bank it goes to |
| `hist_flip` | time, new live bank, its new epoch, flips so far |
| `hist_restart` | time of the core reset's restart, live bank, its epoch after the restart (unchanged when no update came since the last new epoch) |
| `hist_refused` | time of a refused snapshot |
| `hist_saturated` | time of an update that left its bin at 0xFFFFFFFF |
| `hist_busy` | time, level |

The `hist_update` records come in the order of the builder's packet events, which is the order of the model's `binned` list, and every update is logged, including one that a later restart discards. Records of one core edge are written in this order: `hist_update`, then `hist_restart` or `hist_flip`. An update logged on the edge of a flip or restart, or before it, was taken before it: it goes to the bank it names with the old epoch, so an update on the edge of a flip counts in the frozen bank, and one on the edge of a restart or before it is lost with the live bank. The place of each flip in the turn stream is therefore the count of `hist_update` records up to and including its edge, and the model's `histogram(result.binned, first, last)` gives the bins of any run of turns. A core reset lasts from its `hist_restart` record to the release of the core, and no update is taken in it.

The phase of each card PLL model is logged as `pll_phase` (time, card 1 or 3, CLKOS phase in steps of an eighth of a VCO period, PHASESTEP pulses so far) at the start, a nanosecond after every PHASESTEP fall and at the end of the run. Step k of CARD_PHASE is phase k modulo 32.

In blanking the core passes a COMMIT record about 85 ns after the scheduler writes it, and the specification leaves that delay to the design. When a scheduler reset ends a run within the builder window (48 slots) of a COMMIT record, the checker reads whether the core passed it from the bank of the next run's first record, because the scheduler starts on the core's bank, and gives the model `commit_passed` for that run. A record written in the slot that the reset cuts short gives the model that slot as well. A run with no record after the reset leaves the question open, and the model reports a hazard. A scenario that places such a reset also reads STATUS.bank and the commit flags, which are the core's view.

A board reset in the middle of a run (`Scenario.board_pulse`) resets the core with the scheduler, and no `core_up` record can show it because the scheduler is in reset too. The checker therefore gives the model a core reset at slot 0 of the run that follows the pulse. The time base restarts from zero, so scheduling time starts again about 250 ns after the pin rises, and the flows restart at their first frame.

An `invariant` record `histogram_epoch_alias` is logged when a flip or a restart takes an epoch that a word of the new live bank already carries, which would bring old counts back.

Two probe blocks act on the models instead of only reading them, each only when its plusargs ask for it. They log what they did:

| Record | Fields |
|---|---|
| `relock_slip` | time, card, its PLL's lock level, when the edge clock has lost its period |
| `hist_deposit` | time, live bank, flow, bin, value written with the live epoch |
| `hist_deposit_refused` | time, when an update or the walk was in flight, so no word was written |

The core's retimed logic has rules of its own, and each core-clock cycle that breaks one logs an `invariant` record too:

| Record | Rule broken |
|---|---|
| `rings_grant` | a commit granted by the rings while their `commit_valid` of that unpacker is low |
| `rings_pop` | `ready_popped` set while `ready_level` is zero |
| `builder_take` | `job_flow` or `job_body` changed between a take and the cycle after it (`sent_taken`) |
| `builder_push` | `c_payload`, `c_sum_once`, `c_header` or `hand_start` changed between a push and the slot load a cycle later |
| `builder_spill` | a spill word in the merge stage (`s3_spill`) after a last word with a tail outside 5 to 8 bytes |
| `unpacker_counts` (card) | `end_words` or `slot_words` changed in the cycle before `S_LOAD` |
| `unpacker_notes` (card) | `flow` or `drop_code` changed while line notes were still leaving |

`tb/top/rules.sh` builds each broken copy of `tests/cases/core_rules/broken_copies.txt` into the whole design, runs the scenario named in its row and fails unless that copy's record is logged. It takes about 10 minutes on two jobs and is not part of CI (`make top-rules`).

The same script then builds each copy of `tests/cases/top_copies/broken_copies.txt`, one at a time, and fails unless the scenario of its row fails with the message named there: `phase_loss` without the gearing start after a relock, and `hist_saturate` with a histogram that never flags a saturated bin or one whose bins wrap. Each copy takes about 6 minutes.

For the bank comparison the probes also dump banks as records. Eight core cycles after each flip the frozen bank is written out, and both banks are written out at the end of the run, before the `end` record:

| Record | Fields |
|---|---|
| `hist_bank` | time, bank, `flip` or `end` |
| `hist_word` | time, bank, flow, bin, value, for every word of that dump that is not zero |

The checker takes from them only what the specification leaves to the design: the slot in which an asynchronous level is seen, which it checks against its window, the time loaded after a reset, and the servo's measured figures, each checked against its window before the model's servo uses it.

## Egress items

Every run ends with the four EGRESS counters read at least 5 us after the last planned transfer, when the link is quiet. `run_top.py` adds these reads to every plan, so a new scenario gets them too. Three more probe records let the checker account for each item that the core writes into the egress packet FIFO:

| Record | Fields |
|---|---|
| `egress_item` | time of the core edge that writes a descriptor into the packet FIFO, empty slot flag, start column, body length |
| `egress_end` | time of the egress edge that samples an item-ended event of the transmitter where it enters the counter crossing, `packet` (when the last bits of its /T/ column load the output register), `empty`, `underrun` or `lost` (thrown away by a link test pattern, counted in LOST) |
| `egress_reset` | time, level of the transmitter's reset, which an egress reset and a scheduler reset both raise |

Items are counted in order. A write adds an item, a pulse ends one, and a rising reset cuts every item still in flight. A pattern ends each item with its own `lost` pulse: a packet partly sent at the first pattern column, an armed item in the cycle after the mode changes, and every other item when its descriptor reaches the head of the transmitter's queue. LOST is therefore the `lost` pulses plus the items that resets cut. The counters count from the last core release or card counter clear, so an item still in flight at that point is carried and widens the conservation check to a range.

Two more records follow the link test at the transmitter:

| Record | Fields |
|---|---|
| `link_test` | time of the egress edge at which the transmitter's running mode changes, new mode (0 normal, 1 line PRBS-7, 2 coded PRBS-7) |
| `link_insert` | time of the edge that ends the tick choosing the column that takes an inserted error, lane, that column's number in the transmitter's column count |

The edge of a `link_test` record ends a column tick, and the column chosen at the next tick is the first one in the new mode. A mode received over the crossing is logged only when it differs from the running one, and a reset of the transmitter returns the mode to 0 without a record (the `egress_reset` record gives the time). In the line pattern the inserted error is the first bit of that column on its lane, and in the coded pattern bit 0 of its data character.

The checker's self-test edits the egress records and counter reads of an ideal run. A row with no expected message is a control that must pass. The one control is an egress reset whose cut items LOST counts.

## Link test at the bridge

The bridge model checks the link test patterns in the windows of `link_test.plan`. A scenario opens a window at the LINK_TEST write, before the transmitter can switch, and closes it at the next write, so every bit that a window checks belongs to one pattern. Each lane has a self-synchronizing PRBS-7 checker, which compares every bit with the XOR of the bits 6 and 7 before it. It locks after 64 good bits with a history that is not all zero and counts errored bits from then on. In a line window it takes the raw bits of each lane. In a coded window the word alignment, disparity and decoder of the traffic path run as usual, the structure of the pattern is checked column by column, and the checker takes the 8 bits of each data character, bit 0 first.

At lock the checker looks its 7-bit history up in the lane's own sequence from seed `l + 1`, which gives how many generator bits the lane has sent. It compares that with the bits it has seen since the pattern began: the column whose code error ended traffic (line), or the first data character after a whole 32-column opening (coded). A lane that did not start from its seed, or whose start the bridge did not see, is reported.

| Record | Fields |
|---|---|
| `prbs_window` | time, mode of the window opened |
| `prbs` | time the window closed, mode, lane, locked, lock time, bits checked, errored bits, bits ahead of the seed (-1 when the start was not seen), runs of 16 zeros |
| `prbs_error` | time, mode, lane, bit of the column (line) or data character (coded), from 0, for each errored bit while locked |
| `prbs_run` | time of the first bit of the coded pattern's first data column, idle columns before it |
| `prbs_coded` | time the window closed, idle columns before the last data run, losses of word lock, faults, /A/ columns, data columns |
| `prbs_fault` | time, a break of the coded pattern: a code or disparity error, a column that mixes control and data characters, /A/ columns not 16 apart, an /A/ not followed by /I/, or an /I/ elsewhere in the data run |

The traffic parser keeps running in every window, except in the data run of the coded pattern, so packets before the switch are still logged.

## First access after a reset

`reset_first` writes every RESET_CTRL reset on a grid of the oscillator, so that the scenario knows each release to the clock edge before the run. The last SCLK edge of the write (rising edge 64) falls 12 ns after oscillator rising edge n, counted from the first at 20 ns, with n a multiple of 4. The write's pulse toggles the handshake into the oscillator domain on the eighth core edge after that SCLK edge, one core cycle before oscillator edge n + 2, and the stretcher then rises on oscillator edge n + 5 and falls on edge n + 105 (RESET_HOLD is 100, 4 us). A write placed 8 ns later would put the toggle on oscillator edge n + 2 itself, where the order of events in the simulator decides which edge takes it. The scheduler clock returns to the oscillator's phase every fourth edge, so every reset sees the same phase of every PLL clock. The run has no oscillator start phase and no PLL phase seed, because the figures below assume both are zero.

A read is launched on SCLK rising edge 24, and the core decoder takes it in the cycle that starts on the fifth core edge after that, so a read launched 36 ns (4.5 core cycles) before a core edge is taken in the cycle that starts there.

| Domain | Release after the stretcher falls | Port and transfer | Placement |
|---|---|---|---|
| core | 24 ns, the third core edge | counter read (FLOW.PACKETS of flow 0) in the core decoder | launched 36 ns before the release, so it is taken in the first core cycle after it and reads 0; a second reset launches it 44 ns before, in the last cycle of the reset, and it must be refused |
| scheduler | 32 ns, the third scheduler edge | SLOT_COUNT read through the register bridge, whose link comes up 64 ns (8 core cycles) after the release | launched 44 ns before the link comes up, so the bridge decides on the first core edge after it and forwards the read, which reaches the scheduler decoder on the 11th scheduler edge after the release; a second reset launches it 52 ns before, and the bridge must refuse it |
| time | 30 ns, the third time-base edge | STEER_INC_NS read through the register bridge, link up 66 ns after the release | as for the scheduler; the read reaches the time decoder on the 12th time-base edge after the release and returns 128 |
| card c | third card edge, then the receiver's own synchronizer and the watchdog hold the lanes 14 or 15 card cycles longer | the gearing word into the three lanes | no SPI placement, because the link carries a word every cycle: the lanes must hold their reset value on the edge that releases their reset copy and take the word on the next edge |
| egress | 16.7 ns, the third egress edge | the link sync record | no SPI placement: both crossings into the egress must go down with the reset and come up 5 egress cycles after the release, the scheduler must send the record only after that, and the record is set on the third egress edge after it is sent (19 egress cycles after the release in this run) |

The bridges refuse an access until their link is up, as the control block notes state, so the first access that reaches the scheduler or the time base after its reset is the one forwarded on the first core edge of the link, not one in the first cycle of the domain. The in-reset flag of each placed read is read back after it.

The refused write is a shadow write of flow 31's control word, launched in the middle of a core reset. The core decoder must refuse it, neither table copy may take it, and ACCESS_STATUS and the status byte, read after the core reset ends, must show in_reset.

The probes log what these checks need:

| Record | Fields |
|---|---|
| `stretch` | time, domain bit, level |
| `domain_reset` | time, domain (`card0` to `card3`, `core`, `sched`, `egress`, `time`, `host`), level |
| `core_take` | time of the edge that ends the cycle in which the core decoder takes a request, address, write, refused, core reset |
| `bridge_req`, `bridge_up` | time of the edge at which a bridge decides on a request, domain, address, link up; the link level as it changes |
| `far_req` | time, domain, address and reset of the far decoder as it takes a request |
| `table_write` | time, `core` or `sched`, table address |
| `card_port`, `card_word` | the lanes' reset copy as it changes; at the falling card edges around its release, the copy, the gearing word and the three lanes' input registers |
| `egress_port`, `egress_sync`, `egress_word` | the sync and FIFO crossings' egress side as it changes; each sync record and the first four packet words after a reset as the transmitter takes them, with the egress reset and its control copy |

## Co-simulation

In a co-simulated run (`+cosim=SCRIPT`) the SPI host model takes its transfers from the host program `tb/cosim/cosim_host.c`, built with the host library from `sw`, instead of from `spi.plan`. The DPI side (`tb/cosim/cosim_dpi.c`) starts the program named by `+cosim_host` on a socket pair and blocks the simulation on each of its requests, which are text lines: a transfer, a delay, a read of simulated time and the end of the script. The testbench makes each transfer at 25 MHz with 40 ns of CS_n hold and 200 ns of CS_n high between transfers, logs it to `spi.log` exactly as a plan's, and answers with the read data, the status byte and the simulated time, which is the library's clock. The simulation stops with an error when the program ends with a nonzero code or leaves without ending its script.

The scenario writes `cosim.cfg` and the card plans for exactly the flows in it. The program starts each step at the phase time of the plan and fails when it is behind it, because the card lines were placed for those times. Its bring-up loads the time of day so that scheduling time runs 1,570 ns behind testbench time, as it does from power-up, and it fails when the offset it reads back is more than 3 us off. The library's sweep waits are the testbench's: the card up within 400 us (twice its training) and a 40 us watch. Before the checks, `cosim_check.complete` lists the logged transfers in `stimulus.json` under the names that a plan gives them and marks the last four back-to-back egress counter reads as the final ones, so the checker runs unchanged.

The program logs its results to `cosim.log`:

| Record | Fields |
|---|---|
| `phase` | name, testbench ns at its start |
| `identity`, `bring_up` | ID, VERSION major and minor; STATUS, REF_STATUS, SERVO_STATUS and the cards up after bring-up |
| `time_offset` | scheduling time less testbench time after bring-up, and the plan's figure |
| `commit` | table, commit ns, outcome (1 taken), bank before and after, shadow writes, ns |
| `margin` | card, lane, SWEEPS, first, last, width, loaded, accepted, RUN, MAP0 to MAP3, LANE_ERRORS, tries, TRAINING.min_eye, TRAINING.taps, ns |
| `sweep_step` | card, step, good, reason, narrowest width, up, SWEEPS before and after, symbol errors and losses in the watch |
| `sweep` | card, chosen step, first step and length of the longest run, min_eye, ns |
| `snapshot`, `histogram`, `hist` | the code expected and HIST_STATUS; snapshots, valid, saturated and tries of a bank read; flow, bin and count of each bin that is not zero |
| `link_test`, `link_insert` | LINK_TEST mode and LINK_TEST_STATUS.active, ns; the lane of the inserted error, ns |
| `flow_counters`, `card_counters`, `sched_counters`, `egress_counters` | the library's counter reads at the end of the run |
| `error`, `exit` | ns, step and the code the library returned; the program's exit code |

`tb/cosim/broken.sh` builds each broken copy of the library in `tests/cases/cosim/broken_copies.txt` with the host program, runs its scenario on the testbench already built, and fails unless the run fails with the message of its row. It takes about 20 minutes on two jobs and is not part of CI.

## Checks

- Every decision matches the model in kind, flow, bank, sequence, tag, start column, next-send time and reason, and its slot differs from the model's by one constant pipeline delay.
- Every packet at the bridge matches the model's body and start column, with one bridge column offset per link sync. The egress lags the link sync record by at most two columns, measured from the record's transfer to the packet's first bit at the bridge less 0.55 column of output gearing and sampling.
- Every packet has a valid header checksum and CRC, and its payload is the card's test pattern.
- No packet is decided before its next-send time or starts less than 64 columns after its slot, and none leaves more than 32 packet times late.
- Receivers conform to their increment and tolerance, in link time (burst scenario), and at most 6,016 link bytes start after `bridge_pause` rises.
- Counters read over SPI equal the model's, status bytes show no busy, bad-address or timeout flag, and a refused read is flagged in-reset.
- The egress counters (`egress_check.py`) obey PACKETS + EMPTY_SLOTS + UNDERRUNS + LOST = items written, and PACKETS, EMPTY_SLOTS and UNDERRUNS each equal the transmitter's pulses of their kind. LOST is 0 in a run with no egress or scheduler reset and no link test pattern, never below the items that resets cut and patterns discarded (`egress_end` records of kind `lost`), and equal to them unless a write or a pulse falls on the edge of a reset. No item may stay in flight for 10 us of a running pattern, because a pattern throws every item away as it arrives, so a later reset cannot count an item that the pattern missed. Where the plan states how many items its reset cuts, both the cut and LOST must equal that figure. PACKETS also equals the packets that reached the bridge, less any within 300 ns of a reset. The counters must be read with no item written or ended in the 1 us before the reads, and no item may be left neither ended nor cut.
- Register reads and status bytes that a scenario states from the specification (the bank, `commit_busy`, the commit flags and the busy flag) read as stated.
- A scenario that refuses a commit finds as many refused COMMIT records in the design's decision stream as in the model's, each with the bank that was active. A scenario that marks it finds no turn skipped as late by the design.
- Scenarios that steer (`servo_*`) also check the figures of the time base and steering section from the probe's servo records (`servo_check.py`): the update at which LOCKED is reported, the measured phase error within 13.5 ns and the time of day at the 1PPS pin within 8.5 ns of E (placed on the time-clock grid of the update records, and where a pin edge falls on a clock edge, at whichever of the two edges is nearer E), the holdover average within 12 x 2^-w ns a period of the ideal increment for the weight of its last sample (0.75 ns from the sixteenth), the phase moved over each outage against the last increment until E moves on and the average after it, the slew against the reference, no record after a return beyond a quarter period until the host sets the time, the 200 ppm band, trims within 63 ns, and a zero trim on the first record after a time reset.
- `reset_first` also checks every reset's stretcher against RESET_HOLD and against its placement, every release against its placement, and each placed transfer as the section above states (`first_check.py`).
- No `invariant` record is logged.
- A bytes hazard from the model (an event inside a latency window) fails the run, and so does a missing log, an unfinished plan or a crash.
- Histogram (`hist_check.py`), in every scenario: the `hist_update` records match the model's `binned` list in number and order, flow by flow, each in the bin that the edges of the review of the later change (finding H11) give for the model's lateness, and in the bank that the flips make live. The checker splits the updates at every flip and at every core or host reset, so every bank dump must hold the model's bins of exactly the turns its bank took since it last restarted, and each flow's bins in a dump must sum to its packets over that interval. Where FLOW.PACKETS is read after the last turn with no MON_CLEAR since the last core reset, the bins of every interval since that reset must sum to the value read. HIST reads over SPI must return the model's bins of the frozen bank's interval.
- Saturation (`hist_check.py`), in every scenario: a `hist_saturated` record 30 to 100 ns after each update that the model leaves at 0xFFFFFFFF and no other, and every HIST_FLAGS read not within 200 ns of a saturation or a clear shows `saturated` as the model's saturations since the last clear or host reset give it. A deposit counts in the model's bins from its place in the turn stream, and a flow with a deposit is left out of the bin sums against its packets and FLOW.PACKETS.
- `hist_saturate` (`hist_check.py`): exactly one deposit, at least five saturations in the model, HIST_FLAGS.saturated compared both set and clear, and a frozen bank dump holding the bin at 0xFFFFFFFF.
- `hist_reset` (`hist_check.py`): every access placed in the core reset is launched inside it, taken by the core decoder with its refused flag set, and a refused read returns 0xFFFFFFFF. ACCESS_STATUS shows in_reset after them. No `hist_flip` or `hist_refused` is logged from the reset to the next snapshot. The reset logs a `hist_restart`, busy rises on that edge and falls 512 to 528 core cycles later, before the release.
- `hist_board` (`hist_check.py`): the live bank holds turns when the board reset comes, turns are binned after it, and every flow's FLOW.PACKETS read at the end is compared with its bins since the reset.
- `phase_board` and `phase_loss` (`phase_check.py`): a board reset or a card's own clock loss explains that card's reset and mute changes. After the board reset each stepped card's PLL model takes exactly (14 - step) mod 32 pulses and ends at step 14. After the clock loss the card resets within 2 us and returns within 400 us, its PLL model stays at the stepped phase with no pulse, its edge clock slipped exactly once within 5 us of the stop while the PLL was unlocked, and the flows of the card (FLOW.PACKETS) send packets after it. Both compare the stepped flows' packets with the model as every scenario does.
- `lane_map` (`lane_check.py`): every bracket (SWEEPS, MAP0 to MAP3, RUN, SWEEPS) that the scenario states reads the stated SWEEPS in both reads and the model's words for the stated eyes. For the card that trains again, a bracket whose two SWEEPS reads differ is not taken, every read planned with its repeat must have one bracket taken, and a taken bracket of a sweep that no eye change met must hold that sweep's words. The sweep that a count names began after the last SWEEPS read that showed an earlier count and ended before the first read that showed the count, and an eye change within 1 us of those bounds leaves the sweep unchecked. The card's SWEEPS never goes back and moves by at least 2, and the scenario must make at least one bracket meet a flip. A bracket stated as zero reads SWEEPS 0 twice and every word refused with in_reset.
- `lane_errors` (`lane_check.py`): the card models log exactly the planted errors (`corrupt` records), no card loses its link, and every LANE_ERRORS and SYMBOL_ERRORS read equals the plan.
- `phase_step` (`phase_check.py`): a CARD_PHASE write resets its card within 2 us, releases it within 9.4 us, mutes it within 6 us and brings it back within 400 us. No other card is reset or changes its mute level after the cards first came up. `phase_sweep` runs the sweep's rule on its reads, requires steps 6, 7, 22 and 23 bad and every other step good on both cards, and the choice to be step 14.
- Link test (`link_check.py`), in every scenario that writes LINK_TEST: each mode change runs at the transmitter (`link_test` record) within 1 us of its write, and a selected pattern runs again within 1 us of an egress release. The first slot that sees the egress out of step comes within 2 us of a pattern's start, and no slot sees it in step until the pattern is left. Each LINK_TEST_INSERT write reaches the transmitter once (`link_insert` record), within 1 us and on the lane written, and none is made while no pattern is selected. In every window of `link_test.plan` all 16 lanes lock within 2 us of the pattern's start, start from their seeds, check at least 95% of their bits after lock (the coded pattern's share of data bits), never hold 16 zeros, and count exactly 3 errored bits for each insert into their lane, at bits 0, 6 and 7 of one column or data character within 500 ns of the insert, and none otherwise. A coded window has no fault and no loss of word lock, and its data run follows 32 idle columns when the pattern came straight from the line pattern, at least 32 otherwise.
- The model places a pattern as it places an egress reset, from the slots that see the egress out of step and back in step, and adds the egress column at which the pattern began. That column is taken from the bridge: the first column of the line pattern, or the first data column of the coded one less its opening, counted from the last whole packet before it, whose start column the design's decision gives. Every item decided before the scheduler saw the pattern is lost unless its /T/ column (an empty slot's start column) came before that column, and a /T/ column next to it is a hazard. A scenario with the `egress_model` check (link_test) compares all four egress counters with the model, LOST included and UNDERRUNS 0, and link_test also requires the flow that its commit in the pattern adds to send.
- Co-simulated runs (`cosim_check.py`): the program exited with 0 and logged no error; every table word that the library staged is the table writer's word (`table_writes`) and TAU_MIN its link delay; each commit was written for the plan's time and taken; every swept step is good or bad as the IDDRX2F model's window gives it with the step origin of the run, and the chosen step is the middle of the longest run by the specification's rule, written last to CARD_PHASE and reached by the card's PLL model; every lane report has SWEEPS above 0, `accepted` set, a width of at least TRAINING.min_eye, a run that is the longest run of good taps in its map with the tap loaded at its middle (`first + width div 2`), and the words of its own bracketed read; the histogram bins and flow counters that the library reports are the words it read; the link test reads the coded pattern active and then normal, and the transmitter's `link_test` and `link_insert` records show mode 2 and then 0 with one error on the named lane between them.
- `longpause` also runs the model on its own plan while it is built, on an ideal slot grid, and refuses the plan unless the outcome is the one the specification states for a long pause. The comparison with the design then carries those statements over to the design.

Card receiver, egress and time base timing, out of context
==========================================================

We placed and routed the card receiver (``vpkt_card_rx``), the egress transmitter (``vpkt_egress_tx``) and the time base (``vpkt_time_base``) each on its own, at full size, to give them the margin that routing in the whole device takes back. The card and egress clocks were constrained at 200 MHz against their 150 MHz, the core clock at 166 MHz and the scheduler clock at 125 MHz. The time clock was constrained at 133 MHz against its 100 MHz, which it missed in the whole device (93 to 106 MHz). Synthesis was ``synth_ecp5 -nowidelut`` with Yosys 0.69 and place and route ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`` (nextpnr 0.11.1), through ``scripts/ooc.sh`` on seeds 1 to 3 side by side. Every change was run through the unit testbench of its unit before it was placed.

Fmax is the routed figure of the unit's own clock. nextpnr reports one worst path per clock, so each round shows only the path that the previous fix uncovered.

Results
-------

=================  ========  ======================  ======================
Unit and clock     Aim       Before, seeds 1-3       After, seeds 1-3
=================  ========  ======================  ======================
card rx, sclk      200       177.3, 185.6, 188.0     214.2, 213.5, 199.3
egress, clk        200       180.5, 175.0, 174.0     190.5, 178.1, 184.8
time base, clk     133       176.7, 182.5, 181.8     184.3, 187.3, 181.5
=================  ========  ======================  ======================

The other clocks passed with room in every round (card rx core clock 305 to 330 MHz, egress core clock 222 to 268 MHz, scheduler clock above 270 MHz).

=================  ============  ============  ============  ============
Unit               LUT4 before   LUT4 after    FF before     FF after
=================  ============  ============  ============  ============
card rx            1,774         1,738         918           987
egress             2,754         2,753         2,070         2,072
time base          185           243           701           849
=================  ============  ============  ============  ============

The card receiver also uses 84 distributed RAMs (81 before) and 61 CCU2C. The egress uses 4 DP16KD and 75 CCU2C (161 before, because the span compares no longer build carry chains). The time base uses 140 CCU2C (104 before) for the second upper sum.

Card receiver
-------------

Before, two paths set the figure. On seeds 1 and 3 it was the card FIFO write enable inside ``cdc_fifo``, from the synchronized read pointer through the full compare to the write enables of 72 distributed RAMs. On seed 2 it was the parser's column class, which compared all 24 column bytes with /S/ and /T/ and combined them with the K and error flags in five LUTs::

    seed 1  card_fifo rd_gray_sync -> WRE     Info: 1.56 ns logic, 4.08 ns routing
    seed 2  deskew col_data -> parser seen_*  Info: 1.29 ns logic, 4.09 ns routing

We took the fixes in four rounds, each from the path that the last one exposed:

=====  ============================================================================  ======================
Round  Worst path and the fix that followed                                         sclk, seeds 1-3
=====  ============================================================================  ======================
1      column class from 24 bytes: /S/, /T/ and /A/ recognised per lane on the way   202.2, 194.7, (not run)
       into the deskew FIFOs, so the parser and the link monitor AND three flags
2      CRC register compared with the residue that pad selects (five LUTs): all      191.9, 184.5, 203.5
       three residues compared, pad selects the result at /T/
3      deskew pop from a pointer compare, training state decoded from a binary       203.5, 200.7, 191.1
       register, CRC spread terms five LUTs deep: presence from registered fill
       flags, one-hot training state with registered tap compares, CRC terms as
       masked parities, lane comma position and fill tests registered, decoder A7
       and P7 sets registered, a new lock checked on the registered column
4      parser byte placement through a lane select shared by header and payload,     214.2, 213.5, 199.3
       deskew read pointer increment after the pop: header bytes from fixed lanes,
       incremented pointers kept ready, ``rx_bits`` registered in the lane
=====  ============================================================================  ======================

After the last round the worst paths are::

    seed 1  parser column flag -> frame state CE       Info: 1.12 ns logic, 3.55 ns routing
    seed 2  card_fifo wr_gray -> full -> WRE           Info: 1.20 ns logic, 3.48 ns routing
    seed 3  card_fifo rd_gray_sync -> full -> WRE      Info: 1.38 ns logic, 3.64 ns routing

At the end of these rounds the working tree had an uncommitted change to ``cdc_fifo`` that registers the full flag. We placed the final card receiver once more with it (round 5). The FIFO path is gone, and the worst paths are our own again, the 6b decode into the decoder's class registers (five LUTs) and a parser column flag into the frame state::

    round 5, seeds 1-3: 195.6, 202.6, 205.2 MHz
    seed 1  lane symbol -> decoder 6b classes   Info: 1.29 ns logic, 3.82 ns routing
    seed 2  parser seen_* -> frame state        Info: 1.48 ns logic, 3.46 ns routing

Each 6b class is a function of six bits, which takes at least three LUT4 levels without wide muxes, and Yosys used five. The next step would be a decoder stage that registers the one-hot decodes of abc and dei and forms the classes from them, at the cost of a cycle of lane latency.

Yosys mapped the CRC spread function, a shift-and-XOR loop, into five-LUT chains although each result bit is the parity of at most 12 inputs. Writing each bit as the parity of the input and a constant mask brought it to two levels.

The new lock check and the one-cycle lag of the training compares moved the deskew's timing by a cycle, so the seed that the relock test relied on to pair two /A/ columns no longer did. A search over seeds 200 to 260 found six that do, and the test now uses seed 212.

Egress transmitter
------------------

Every seed is set by one path, the first register behind the packet FIFO's block RAM inside ``cdc_fifo``. Yosys maps the RAM with ``REGMODE NOREG``, so the 4.26 ns clock-to-output of the DP16KD leaves 0.74 ns for the route to reach 200 MHz, and no seed found a route below 0.99 ns::

    seed 1  DP16KD DOB10 -> cdc_fifo ram_data   Info: 4.26 ns logic, 0.99 ns routing

The egress logic itself was timed on a copy with the packet FIFO in distributed RAM, kept in our build folder. Its worst paths were the span tests (``span >= 2``, ``span <= 15`` and the 16 lane compares), which Yosys built from carry chains and then shared into LUT chains, and the column phase decoded into every column decision. We now keep ``tick`` and ``span_high`` (16 or more positions left) in registers, write the span tests on the bits of span, and write the start-column equality on the XOR so that Yosys does not fold it into the subtractor that gives ``start_late``. On that copy the clock went from 192.8, 190.8 and 196.3 MHz to 194.4, 194.0 and 201.0 MHz. The worst remaining path of our own logic is the send decision into the clock enables of span and the armed start (5.14 ns), and the others on that copy are reads of the distributed FIFO, which the real design does not have.

Time base
---------

The time base met 133 MHz before any change. Its worst path was the 102-bit accumulator add, one carry chain of 51 CCU2C::

    seed 1  accumulator -> accumulator   Info: 4.02 ns logic, 1.64 ns routing

We split the add at bit 51. The upper half is summed both with and without the carry, and the carry of the lower half selects one, so ``time_now`` gains no latency. Yosys shared the two upper adders behind a mux on their input, which made the chain serial again, so both sums are marked ``keep``. The increment is now registered before it is scaled by 5, and the scaled step once more beside its upper half plus one, so the increment reaches the accumulator two cycles later than before. The longest chain is now 33 CCU2C (the scaling), and the worst path is the 26-cell lower chain with its carry fanned out to 51 selects::

    seed 1  accumulator -> accumulator   Info: 2.80 ns logic, 2.62 ns routing

Out of context this gains little, because the carry's fanout costs most of what the shorter chain saves. The logic part of the worst path fell from 4.0 ns to 2.8 ns, which is what a placement in the whole device cannot stretch.

A separate run of ``vpkt_ctrl`` with the time clock at 133 MHz (seed 1) put the time domain at 149.4 MHz, with its worst path inside the generated time decoder (8 LUTs, 6.69 ns), not in the time base. The miss in the whole device is therefore not explained by the time base alone.

Tests
-----

- ``tb/unit/ingress/run.sh``: the decoder check, all 14 receiver runs and the Icarus run pass, and the bad line and the two broken copies are caught.
- ``tb/unit/egress/run.sh``: 129 packets pass, and all six broken copies are caught. The copy that ends a packet one lane late was rewritten to edit the new lane test.
- ``tb/unit/ctrl/run.sh``: the new ``tb_time_base`` compares ``time_now`` every cycle with a full-width sum over 44,554 cycles, 1,513 of them with a carry across the split, from reset, near a wrap of the 64-bit count and with random times and increments. A copy with the carry select swapped fails it in the first microsecond. The rest of the control tests pass.
- ``make lint`` is clean, and the top-level scenarios basic, all32 and drift pass against the model. These runs, the ingress tests and the control tests used the tree with the registered full flag, and the egress tests were run again on it and pass.

Missed and unchecked
--------------------

- The egress misses 200 MHz on every seed (178 to 191 MHz), because of the block RAM clock-to-output in ``cdc_fifo``. Only the DP16KD output register would remove it, and Yosys does not infer it.
- The card receiver misses 200 MHz on one seed in each tree, seed 3 with the committed ``cdc_fifo`` (199.3 MHz, the card FIFO write enable) and seed 1 with the registered full flag (195.6 MHz, the 6b decode).
- The time base needs a run in the whole device to show whether the time clock now closes there.
- nextpnr 0.11.1 reports no hold timing out of context, so hold was not checked.
- Out of context the ports have no pins, so paths from ``rx_bits`` and the other inputs are not timed.

Egress RAM, egress reset, register read path and lane decoder
=============================================================

The first routed run of the whole device lost about a third of each unit's out-of-context speed to routing. We took four causes from it and from the runs above: the packet FIFO's block RAM clock-to-output, the egress reset net, the time decoder's read selection and the 6b decode of the card lanes. Every figure here comes from ``scripts/ooc.sh`` on seeds 1 to 3 side by side, with the aims of the runs above (egress and card clocks at 200 MHz, time clock at 133 MHz in ``vpkt_ctrl``). The "before" figures were run again on the committed tree in the same round.

Out of context the reset input has no driver, so a path from it is not timed. The egress was therefore placed inside ``tb/unit/egress/ooc_egress_tx.v``, which puts a ``cdc_reset_sync`` in front of ``rst`` as the top level does.

Results
-------

=====================  ====  ======================  ======================
Unit and clock         Aim   Before, seeds 1-3       After, seeds 1-3
=====================  ====  ======================  ======================
egress, clk            200   175.7, 173.9, 180.5     201.3, 199.0, 199.6
card rx, sclk          200   195.6, 202.6, 205.2     210.3, 211.7, 195.9
vpkt_ctrl, time_clk    133   144.4, 143.5, 154.0     178.0, 177.7, 179.1
=====================  ====  ======================  ======================

The other clocks stayed above their aims (egress core clock 191 to 210 MHz, card core clock 226 to 259 MHz). In ``vpkt_ctrl`` the scheduler clock went from 150-159 to 197-204 MHz with the same decoder change, and the core clock moved from 131-137 to 127-136 MHz, still above 125 MHz. Without the reset harness the egress with only the new RAM gave 187.8, 199.4 and 193.8 MHz.

=================  ============  ============  ============  ============
Unit               LUT4 before   LUT4 after    FF before     FF after
=================  ============  ============  ============  ============
egress (harness)   2,752         3,020         2,077         2,032
card rx            1,716         1,760         989           1,139
vpkt_ctrl          4,161         4,218         4,573         4,649
=================  ============  ============  ============  ============

Packet FIFO RAM
---------------

Before, every seed ended at the first flop behind the DP16KD (4.26 ns clock-to-output). ``cdc_fifo`` now instantiates four 1024x18 DP16KD under ``SYNTHESIS``, write port on ``wr_clk`` and read port on ``rd_clk`` with ``REGMODE_B`` OUTREG, and keeps the inferred RAM for simulation. The read latency stays two cycles. The block now reads every cycle and the output queue counts only fetched words, so ``fetch`` no longer drives the clock enable of four blocks. The queue entries are now chosen from a one-hot count held in flops, so the reader's pop decides only the last mux. That mux is most of the 268 LUT4 that the egress grew.

``tb/unit/cdc/fifo_block_check.sh`` synthesizes the 72-bit, 1,024-word FIFO, simulates the netlist with the DP16KD model in ``tb/unit/cdc/sim_dp16kd.v`` beside the RTL, and compares every output on every edge through fill, drain, random traffic and eight resets of one side. Both clock ratios pass (9,696 and 8,179 words compared). Copies with ``REGMODE_B`` NOREG and with the upper byte enable tied low fail it at the first word.

Egress reset
------------

In the routed run the reset register drove the LSR of several hundred flops across the transmitter. The 64 ``tx_bits`` flops now have no reset, because ``phase`` is held at 0 in reset and the first edge in reset loads the zero symbol. The column bytes, disparities and symbols take their reset from one copy per lane, set with ``rst`` and released a cycle after it. No lane register changes in the first cycle after release, so the late release is not visible. The copies carry ``keep``, or Yosys merges them into one. In the synthesized harness ``rst`` drives the LSR of 79 flops (63 control flops and the 16 copies) against 607 before, and no worst path of any seed starts at a reset.

``tb_egress_tx`` takes ``+trace=FILE`` to log the outputs of every egress cycle. With seeds 1 to 3 the new egress and FIFO give the same trace as the committed ones over about 24,600 cycles each, except in two cycles per run. One is the edge before the first clock in reset at power-up, and the other is the first edge of an egress reset in mid-traffic, where ``tx_bits`` keeps its last bits for one cycle instead of going to zero at once.

Register read path
------------------

The time decoder compared the registered 16-bit address and steered 13 registers in one cycle (8 LUTs, 6.7 ns)::

    before  seed 1  time_regs addr_q -> rdata   Info: 1.84 ns logic, 5.09 ns routing

``scripts/regmap.py`` now selects the read word by AND-OR from the registered one-hot hits into a register, and the answer leaves a cycle later. Writes are answered as before. The decoders keep only the address bits that they forward or pass to a table, so the time decoder no longer registers the address. A local read is now answered three cycles after the request instead of two. The control testbench measured the longest accesses from request to answer in the core as 24 ns (core register), 152 ns (scheduler) and 144 ns (time base), against 16, 144 and 136 ns before. All stay inside the 280 ns that the SPI read leaves between rising edges 24 and 31. The worst time path is now the write enable of the time registers (5 LUTs).

Lane decoder
------------

The 6b classes were five LUTs from the lane's symbol register. A class is a six-input function, and Yosys relaxes paths off the design's critical depth, so rewriting the logic alone did not shorten it. The decoder now registers each class as four cofactors on c, d, e and i, and a and b select one a cycle later. That adds one card-clock cycle of lane latency, and ``vpkt_rx_lane`` delays its valid and realign flags by the same cycle. No decoder path is among the worst after the change. The relock test no longer paired two /A/ columns with seed 212, and seeds 215, 240, 241 and 253 of 200 to 260 do, so it now uses 215.

Tests
-----

- ``tb/unit/cdc/run.sh``: the FIFO and handshake runs, the block check and all seven broken copies caught.
- ``tb/unit/egress/run.sh``: 129 packets pass and all six broken copies are caught.
- ``tb/unit/ingress/run.sh``: the decoder check, the 14 receiver runs and the Icarus run pass, and the three broken copies are caught.
- ``tb/unit/ctrl/run.sh``: 19 generator tests, the regs check and its hand-edited decoder, lint and the control testbench (119 checks in Verilator and Icarus), with every broken copy caught.
- ``make lint`` is clean, and the top-level scenarios basic, all32, drift, errors and spi_cs pass against the model, on the committed tree with these changes.

Missed and unchecked
--------------------

- The egress misses 200 MHz on seeds 2 and 3 by less than 1 MHz. The worst paths are its own send decision into the stat and state flops (5 and 6 LUTs), which none of these changes touched.
- The card receiver misses 200 MHz on seed 3 (195.9 MHz) with a parser path, the pack column into the pack register clock enable.
- None of this has been placed in the whole device yet, so the routed figures of the first run are not yet updated.
- Hold timing is not reported out of context, and the ports are not timed.

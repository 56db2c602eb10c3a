Four-state run in Icarus
========================

The four-state run (``make fourstate``, ``scripts/fourstate.py``) compiles the top-level testbench and the RTL with Icarus 13.0 (``iverilog -g2012 -DVPKT_FOURSTATE``) and runs a short plan from power-up. Every control signal in the table below must be 0 or 1 from the first release of its domain's reset to the end of the run, through every later reset of any domain. A signal is checked when its domain is released and again on every change. The run fails if a value is X or Z, if a domain never leaves reset, if a planned reset does not happen, or if the log has no end record.

The plan reads ID at 10 us and writes SCRATCH. From 90 us, once the four cards have trained, it resets card 0, card 1, the core, the egress, the scheduler and the time base, each alone through RESET_CTRL, 12 us apart. Each reset is followed at once by a read of a register behind that domain, an ACCESS_STATUS read and its clear. A final EGRESS.PACKETS read ends the run at 168.9 us. No flow is enabled, because staging a table takes about 50 SPI writes (140 us), which would take the run past three minutes. The reset scenario with traffic was run with the same monitor outside CI (below).

==========  ================  ==========================================================================
Domain      Armed by          Signals
==========  ================  ==========================================================================
card c      ``card_rst[c]``   ``card_delay_move``, ``card_delay_loadn``, ``card_align_rst``, ``card_stat_staged`` of the card
core        ``core_rst``      ``card_rd_en``, ``card_rd_empty`` and ``card_up`` of each card, ``ready_valid``, ``ready_ready``,
                              ``dec_valid``, ``dec_ready``, ``eg_valid``, ``eg_ready``, ``core_tbl_we``, ``commit_req``,
                              ``commit_cancel``, ``commit_busy``, ``mon_valid``, ``stat_underrun``, ``stat_packet``,
                              ``stat_empty``, ``stat_lost``, ``core_regs.take``, ``sched_bridge.req``, ``time_bridge.req``
scheduler   ``sched_rst``     ``sched_tbl_we``, ``sched_rx_we``, ``sched_commit_req``, ``sched_commit_taken``,
                              ``sched_commit_refused``, ``time_load_valid``, ``inc_valid``, ``egress_up``, ``sync_valid``,
                              ``sync_ready``, ``stat_send``, ``stat_skip_late``, ``stat_skip_mute``, the decision
                              queue's ``out_we``, ``sched_regs.req``
egress      ``egress_rst``    ``egress_lane``, ``egress_clk``
time        ``time_rst``      ``time_regs.req``, ``time_ctrl_set``, ``time_ctrl_set_at_pps``, ``steer_inc_frac_wr``,
                              ``servo_enable``, ``ref_present``, ``pps_present``, ``holdover_entered``, the servo's
                              ``update_done``
host        ``host_rst``      ``spi_miso``, ``host_irq_n``, ``bus_req``, ``bus_ack``, ``reset_ctrl``
==========  ================  ==========================================================================

That is 77 checks, the card ones once a card. The unit-boundary signals are the wires between the top level's units and the request strobes that the probes already read. Data buses, addresses and counts are not checked.

Results
-------

All runs are on the RTL of d84d846 as checked out at 8e1d876.

============================================  ======  ========================================  =========
Run                                           Result  Figures                                   Wall time
============================================  ======  ========================================  =========
``make fourstate``                            pass    77 signals, no unknown value              154 s
``scripts/fourstate.py --broken``             pass    the planted fault reported                173 s
``scripts/fourstate.py --scenario resets``    pass    no unknown value, model check passed      1,101 s
``scripts/fourstate.py --scenario basic``     pass    no unknown value, model check passed      695 s
============================================  ======  ========================================  =========

The times include about 3 s of compilation, and the make target took 157 s in all. An earlier pass took 223 s with the netlist smoke test building beside it, so the run is close to three minutes on a loaded machine.

``--broken`` runs a copy of the RTL with ``tests/cases/fourstate/sync_valid_no_reset.patch``, which removes the reset of the scheduler's ``sync_valid`` register, and must fail on that signal::

    PASS fourstate catches sync_valid_no_reset.patch (173 s)
      sync_valid is x at 2683.993 ns

2,683.993 ns is the scheduler's first release. The Verilator runs cannot see this fault, because they start every register at zero.

``--scenario resets`` runs the CI scenario that resets card 1, the core, the egress twice, the scheduler and the time base alone in mid-traffic, with the same monitor, and checks it against the model as ``scripts/run_top.py`` does. No listed signal was unknown, and 306 decisions, 278 packets and 12 counters matched, with EGRESS.LOST at 2. Verilator's run of the same plan has 272 packets at the bridge. Both match the model, which takes the card mute levels from each run's own probes, and the two differ in card training. In Icarus the cards are up 76 to 78 us after power-up and card 1 again 80 us after its reset, in Verilator after 178 us and 177 us, the same before and after the IDDRX2F change below. The receivers' eye sweep therefore sees different eyes in the two simulators. The cause, probably the order in which each simulator takes a DELAYF output edge that lands on the same picosecond as an ECLK edge, was not looked into.

Getting the testbench to run
----------------------------

vvp stopped at start-up with a segmentation fault. Under gdb the fault is in ``dobject_size_compiletf``, which vvp calls for ``size()`` of the byte queue that ``card_tx`` declared inside its automatic ``build_frame`` task. The queue is now a module variable, cleared at the start of each frame.

The first Icarus run of ``basic`` then finished, and every decision, packet and counter matched the model, but cards 0 and 2 never came up, so 123 turns were skipped as muted where the scenario expects none. Cards 0 and 2 use the CLKDIVF clocking. The IDDRX2F model toggles its SCLK phase bit on each ECLK edge and set it only from RST, which those cards hold low from power-up, so it stayed X and no word reached the lanes. Verilator started it at zero. The model now starts it low, in step with the CLKDIVF model's divider. With that change all four cards are up 78 us after power-up in Icarus, and the Icarus run of ``basic`` passes the model check with the same 260 decisions, 258 packets and 64 counters as the Verilator run (the last row of the table, which adds the monitor).

Not covered
-----------

- The short plan enables no flow, so the core's valid signals stay low in it. The traffic case is the ``resets`` run above, which takes 18 minutes and is not in any make target.
- Only the RTL is simulated with four states. The synthesized netlist runs in Verilator (see the netlist smoke test).
- Block and distributed RAM contents start as X in Icarus. A read of a location never written would show as X only where it reaches a listed signal.

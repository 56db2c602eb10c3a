Smoke test on the synthesized netlist
=====================================

The smoke test (``make netlist-smoke``, ``scripts/netlist_smoke.py``) runs the ``basic`` scenario on the netlist that ``synth_ecp5`` makes and checks it with the same checker as ``scripts/run_top.py``. Every packet at the bridge and every counter read over SPI must match the model. The RTL runs beside the netlist on the same inputs. The probes read the RTL's hierarchy, which the flattened netlist no longer has, so the slot grid and the decisions that the checker places the stimulus with come from it. The netlist drives the bridge and the SPI host, and every output port of the netlist is compared with the RTL's.

Netlist and models
------------------

The netlist is synthesized with the synth target's script and options (``read_verilog -DSYNTHESIS``, ``synth_ecp5 -top vpkt_top -nowidelut``), except that ``chparam`` first sets the four card training lengths to the testbench's values (window 64, comma time-out 256, deskew time-out 1,024, settle 8 cycles). With the production lengths a card sweep alone is 128 taps of 16,384 card cycles, about 14 ms, which at the 2.8 us a second that the netlist simulates would take about 80 minutes (an estimate, not run). The counters keep their widths, so the netlist has the same cells as the synth target's: 40,164 LUT4, 6,411 CCU2C, 1,541 TRELLIS_DPR16X4, 46,785 TRELLIS_FF, 125 DP16KD and one MULT18X18D. Yosys then writes it as Verilog (69 MB) with the top and the encoder module renamed, so that both designs can be built together.

- LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 use Yosys's own models, ``common_sim.vh`` and ``ccu2c_sim.vh`` from ``yosys-config --datdir``/ecp5, read with ``NO_INCLUDES``.
- The DP16KD in Yosys's ``cells_sim.v`` is an empty black box and MULT18X18D has no model at all, so both come from ``sim/cells``. The DP16KD model covers the widths, byte enables, write modes and output registers that synthesis uses, and stops on an inverted clock or an asynchronous reset. The multiplier model is the unregistered multiply that Yosys maps.
- The I/O and clock primitives use the project's models in ``sim/prims``, as the RTL runs do.

The output ports are compared 100 ps after each change on either side, the egress ports from the first release of the egress reset and the host ports from that of the host reset.

Results
-------

All runs are on the RTL of d84d846 as checked out at 8e1d876, with Yosys 0.69 and Verilator 5.046 on three build jobs.

::

    PASS netlist basic (344 s) decisions=260 decision_slot_offset={'COMMIT': 0, 'SEND': 0}
         link_sync_lag_columns=(1.76, 1.76) packets=258 counters=64 refused_reads=0 worst_lateness_ns=2767
         egress={'packets': 258, 'empty_slots': 0, 'underruns': 0, 'lost': 0} egress_items=258
         port_compares=400476 port_mismatches=0

All 258 packets at the bridge and the 64 counters read over SPI match the model, as do the 260 decisions of the RTL beside it, and none of the 400,476 compared port changes differs. The figures equal those of the RTL run of ``basic`` in Verilator, which took 78 s.

The first run matched the model on every decision, packet and counter, but the port comparison flagged one mismatch: at 225 ns, with the egress still in reset after power-up, the RTL's forwarded clocks read 11 and the netlist's 00. The two designs start from different states (the netlist's flip-flops at their reset values, the RTL's registers at zero in Verilator), and the forwarded clocks show it for a moment while the egress is still held in reset. The comparison now starts at each domain's first release, as the four-state run does, and the rerun had no mismatch.

================================================  ========================================  ============
Step                                              First try                                 Now
================================================  ========================================  ============
Verilator build, generated C++ in 3 units at -O2  stopped after 13 minutes with no object
Verilator build, each file alone at -O1                                                     538 to 636 s
``basic`` on the netlist                          one port mismatch at 225 ns               pass, 344 s
================================================  ========================================  ============

The last full ``make netlist-smoke`` passed with the same figures and took 25.0 minutes (synthesis about 9 minutes, build 636 s, simulation 390 s), so it runs outside CI, in the release checks.

A broken netlist
----------------

``scripts/netlist_smoke.py --broken`` also synthesizes a copy of the RTL with ``tests/cases/netlist/builder_operator.patch``, which changes the add of the builder's header checksum sum into a subtract, and runs it against the checkout's RTL. It must fail, and it does::

    FAIL netlist basic from builder_operator.patch (374 s) decisions=260 ... packets=258 counters=64 ...
      packet of flow 0 seq 0 at column 28810: 164 bytes, model 164, first difference at byte 30
      packet of flow 1 seq 0 at column 28910: 136 bytes, model 136, first difference at byte 30
      ...
    PASS the smoke test catches builder_operator.patch

Every one of the 258 packets differs from the model at byte 30, the checksum, and fails the header checksum check, and 199,481 of the 400,512 compared port changes differ. The counters still match, because the fault does not reach them. The broken run took 9 minutes of synthesis, 600 s of build and 374 s of simulation.

Not covered
-----------

- The netlist is not the place-and-route netlist itself, because of the training lengths. Its cell counts equal the synth target's.
- The probes, and with them the decisions, the slot grid and the egress item records, come from the RTL beside the netlist. A netlist fault is seen through the ports only, by the model's packet and counter checks and the port comparison.
- Timing is not simulated. The models have no delays and nextpnr's routed netlist is not used.
- Only ``basic`` is run. Card loss, bridge pause, resets and the servo are not run on the netlist.

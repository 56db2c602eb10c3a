BUILD ?= build
RTL := $(sort $(wildcard rtl/cdc/*.v rtl/ingress/*.v rtl/core/*.v rtl/sched/*.v rtl/egress/*.v rtl/ctrl/*.v rtl/gen/*.v rtl/top/*.v))
RTL_SYN := $(filter-out rtl/top/skeleton.v,$(RTL))
TOP := vpkt_top
LPF := constraints/vpkt.lpf
SEED ?= 1
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8


FORCE:

.PHONY: full long coverage netlist-smoke fourstate ci lint synth pack pnr seeds cdc cdc-routed pll-phase release model-test pincheck regs-check unit unit-cdc unit-egress unit-ingress unit-core unit-sched unit-ctrl unit-io unit-phase faults top top-rules sw sw-test sw-broken clean

ci: lint pincheck regs-check model-test unit sw sw-test top pack cdc faults

# LINT
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Isim/prims --top-module $(TOP) $(RTL_SYN) sim/prims/*.v

# PINS, CLOCK CONSTRAINTS AND REGISTERS
pincheck:
	python3 scripts/pincheck.py $(LPF) rtl/top/vpkt_top.v
	bash scripts/test_pincheck.sh
	python3 scripts/clockcheck.py $(LPF)
	! python3 scripts/clockcheck.py tests/cases/clocks/core_half_rate.lpf

regs-check:
	bash scripts/regs_check.sh
	bash tb/unit/ctrl/entries_check.sh
	bash tb/unit/ctrl/reset_source_check.sh

# UNIT TESTBENCHES
unit: unit-cdc unit-egress unit-ingress unit-core unit-sched unit-ctrl unit-io unit-phase

unit-cdc:
	bash tb/unit/cdc/run.sh
unit-egress:
	bash tb/unit/egress/run.sh
unit-ingress:
	bash tb/unit/ingress/run.sh
unit-core:
	bash tb/unit/core/run.sh
unit-sched:
	bash tb/unit/sched/run.sh
unit-ctrl:
	bash tb/unit/ctrl/run.sh
unit-io:
	bash scripts/test_io_shell.sh
unit-phase:
	bash tb/unit/top/run_phase.sh

# TOP-LEVEL TESTBENCH
top:
	python3 scripts/run_top.py --selftest
	python3 scripts/run_top.py

# Each broken copy of the core's retiming rules must fail its scenario, outside CI
top-rules:
	sh tb/top/rules.sh

full:
	python3 scripts/run_top.py --timeout 7000 full

long:
	python3 scripts/run_top.py --timeout 3000 cosim cosim_sweep phases phases:1 phases:2 phases:3 idle idle:1 servo_lock \
		servo_lock:1 servo_hold servo_return servo_return:1 servo_set servo_gap servo_reset servo_short reset_first \
		phase_sweep hist_reset hist_board phase_board phase_loss hist_saturate lane_map:1

# LINE COVERAGE, outside CI
# COVERAGE_SET takes ci, cov, long, full or all, or scenario names.
COVERAGE_SET ?= all
COVERAGE_MIN ?= 90
COVERAGE_PARALLEL ?= 6
coverage:
	VPKT_COVERAGE_BUILD=$(BUILD)/coverage python3 scripts/coverage.py --set "$(COVERAGE_SET)" \
		--minimum $(COVERAGE_MIN) --parallel $(COVERAGE_PARALLEL)

# NETLIST AND FOUR-STATE RUNS
# The smoke test synthesizes its own netlist, with the testbench's card training lengths.
netlist-smoke:
	python3 scripts/netlist_smoke.py

fourstate:
	python3 scripts/fourstate.py

# HOST LIBRARY TESTS
# sw-test builds the library with its tests and runs them. sw-broken, outside CI, builds each
# broken copy of tests/cases/sw/broken_copies.txt and requires the tests to fail on it.
sw-test:
	sh sw/test/run.sh $(BUILD)/sw-test

sw-broken:
	sh sw/test/broken.sh $(BUILD)/sw-broken

# PLANTED FAULTS
faults:
	python3 scripts/mutate.py run

# MODEL
model-test:
	PYTHONPATH=model python3 model/devtests/smoke.py
	PYTHONPATH=model python3 -m pytest -q model/tests

# HOST LIBRARY
# The library is compiled at -O0 and at -O2, because some warnings appear only with the
# optimizer's flow analysis. libvpkt.a is the -O2 build, which tests link with sw/include.
SW_FLAGS := -std=c99 -Wall -Wextra -Wpedantic -Werror
SW_SOURCES := $(sort $(wildcard sw/src/*.c))
SW_HEADERS := sw/include/vpkt.h sw/vpkt_regs.h $(wildcard sw/src/*.h)

$(BUILD)/sw/obj/%.o: sw/src/%.c $(SW_HEADERS)
	@mkdir -p $(@D)
	gcc $(SW_FLAGS) -O2 -Isw/include -c $< -o $@

$(BUILD)/sw/obj-O0/%.o: sw/src/%.c $(SW_HEADERS)
	@mkdir -p $(@D)
	gcc $(SW_FLAGS) -O0 -Isw/include -c $< -o $@

$(BUILD)/sw/libvpkt.a: $(patsubst sw/src/%.c,$(BUILD)/sw/obj/%.o,$(SW_SOURCES)) \
		$(patsubst sw/src/%.c,$(BUILD)/sw/obj-O0/%.o,$(SW_SOURCES))
	rm -f $@
	ar rcs $@ $(filter $(BUILD)/sw/obj/%,$^)

$(BUILD)/sw/obj/spidev.o: sw/platform/spidev.c sw/platform/spidev.h sw/include/vpkt.h
	@mkdir -p $(@D)
	gcc $(SW_FLAGS) -O2 -Isw/include -c $< -o $@

$(BUILD)/sw/vpkt_tool: sw/tools/vpkt_tool.c $(BUILD)/sw/obj/spidev.o $(BUILD)/sw/libvpkt.a
	gcc $(SW_FLAGS) -O2 -Isw/include -Isw/platform $< $(BUILD)/sw/obj/spidev.o $(BUILD)/sw/libvpkt.a -o $@

sw: $(BUILD)/sw/libvpkt.a $(BUILD)/sw/vpkt_tool

# SYNTHESIS AND PACKING
# The stamp changes only when the content of the sources or the tool changes, so a
# fresh checkout with new file dates does not synthesize again. Each make writes its own
# scratch stamp, because the release runs several at once on one netlist.
$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(BUILD)/synth
	@(cat $(RTL_SYN) scripts/synth.sh scripts/ctrl_sets.py; yosys -V) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	scripts/synth.sh $(TOP) $@ $(BUILD)/synth/yosys.log $(BUILD)/synth/stat.txt $(RTL_SYN)

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	$(NEXTPNR) --lpf $(LPF) --json $< --no-promote-globals --pack-only -l $(BUILD)/synth/pack.log

# PLACE AND ROUTE, outside CI
pnr: $(BUILD)/synth/$(TOP).json
	PNR_DIR=$(BUILD)/pnr scripts/pnr.sh $(SEED)

# The committed seed is SEED; every seed is reported, and the round passes when the
# committed seed and at least one other meet every clock with hold.
seeds: $(BUILD)/synth/$(TOP).json
	PNR_DIR=$(BUILD)/pnr scripts/pnr.sh 1 > /dev/null & PNR_DIR=$(BUILD)/pnr scripts/pnr.sh 2 > /dev/null & \
	PNR_DIR=$(BUILD)/pnr scripts/pnr.sh 3 > /dev/null & PNR_DIR=$(BUILD)/pnr scripts/pnr.sh 4 > /dev/null & wait
	python3 scripts/unit_area.py $<
	python3 scripts/seeds_report.py $(BUILD)/pnr $(SEED)

# CLOCK CROSSINGS
# cdc runs the bad-input tests and the netlist check in about 15 s after synthesis.
# cdc-routed derives each seed's delays again from the routed netlist that scripts/pnr.sh
# keeps, so a change of the table or the check needs no new route.
CDC_SEEDS ?= 1 2 3 4

cdc: $(BUILD)/synth/$(TOP).json
	bash scripts/test_cdc.sh
	python3 scripts/cdc_check.py --netlist $<

cdc-routed: $(BUILD)/synth/$(TOP).json
	for seed in $(CDC_SEEDS); do \
		python3 scripts/route_delays.py $(BUILD)/pnr/seed$$seed/routed.json.gz \
			--out $(BUILD)/pnr/seed$$seed/route_delays.json || exit 1; \
	done
	python3 scripts/cdc_check.py --netlist $< --routed $(foreach seed,$(CDC_SEEDS),$(BUILD)/pnr/seed$(seed)/route_delays.json)

# The PLLs of cards 1 and 3, and only those, have their dynamic phase enabled in the
# committed seed's packed image.
pll-phase:
	bash scripts/test_pll_phase.sh $(BUILD)/pnr/seed$(SEED)

# RELEASE
# Every full-size check from a clean checkout with an empty build folder, about two hours.
release:
	bash scripts/release.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

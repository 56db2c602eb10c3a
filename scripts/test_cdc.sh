#!/bin/bash
set -u
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
cases=tests/cases/cdc
status=0

# A failure must also print the expected message, so a crash does not count.
expect() {
    local want=$1 label=$2 message=$3
    shift 3
    "$@" > $work/out.txt 2>&1
    local got=$?
    local good=no
    if [ "$want" = pass ] && [ $got -eq 0 ] && grep -q -- "$message" $work/out.txt; then
        good=yes
    fi
    if [ "$want" = fail ] && [ $got -ne 0 ] && grep -q -- "$message" $work/out.txt; then
        good=yes
    fi
    if [ $good = yes ]; then
        echo "test_cdc: $label: $want as expected"
    else
        echo "test_cdc: $label: expected $want with '$message', exit code $got"
        cat $work/out.txt
        status=1
    fi
}

# NETLISTS
for variant in CLEAN UNSYNCED GATED INVERTED; do
    yosys -q -p "read_verilog -D$variant -DSYNTHESIS $cases/pair.v rtl/cdc/cdc_bit_sync.v; synth_ecp5 -top pair -nowidelut -json $work/$variant.json" || exit 1
done
python3 - $work/CLEAN.json $work/UNKNOWN.json $work/SPARE.json <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
cells = design["modules"]["pair"]["cells"]
name = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
cells[name]["type"] = "TRELLIS_FX"
json.dump(design, open(sys.argv[2], "w"))
cells[name]["type"] = "TRELLIS_FF"
cells[name]["port_directions"]["SPARE"] = "input"
cells[name]["connections"]["SPARE"] = cells[name]["connections"]["CLK"]
json.dump(design, open(sys.argv[3], "w"))
PY
[ -f $work/UNKNOWN.json ] && [ -f $work/SPARE.json ] || exit 1

check="python3 scripts/cdc_check.py --clocks $cases/clocks.csv --misses $cases/no_misses.txt"
listed="python3 scripts/cdc_check.py --clocks $cases/clocks.csv --misses $cases/level_miss.txt"
routed_listed="python3 scripts/cdc_check.py --clocks $cases/clocks.csv --misses $cases/routed_miss.txt"
expect pass "clean pair" "" $check --crossings $cases/crossings.csv --netlist $work/CLEAN.json
expect fail "crossing without a synchronizer" "unlisted crossing clk_a -> clk_b into out_b" $check --crossings $cases/crossings.csv --netlist $work/UNSYNCED.json
expect fail "synchronizer fed by a gate" "formed from 2 registers" $check --crossings $cases/crossings.csv --netlist $work/GATED.json
expect pass "listed miss that fails" "" $listed --crossings $cases/crossings.csv --netlist $work/GATED.json
expect fail "listed miss that passes" "listed as a known miss but passes" $listed --crossings $cases/crossings.csv --netlist $work/CLEAN.json
expect fail "unknown cell type" "unknown type TRELLIS_FX" $check --crossings $cases/crossings.csv --netlist $work/UNKNOWN.json
expect fail "unmodelled input pin" "input SPARE is not modelled" $check --crossings $cases/crossings.csv --netlist $work/SPARE.json
expect fail "missing netlist" "none.json is missing" $check --crossings $cases/crossings.csv --netlist $work/none.json
expect fail "table row with no crossing" "(stale): no crossing in the netlist" $check --crossings $cases/extra_crossings.csv --netlist $work/CLEAN.json
expect fail "output pad crossing without a row" "unlisted crossing clk_a -> clk_b into port:status_b.I" $check --crossings $cases/no_status_crossings.csv --netlist $work/CLEAN.json
expect fail "outside row on a register" "an outside crossing must end at an output pad" $check --crossings $cases/register_status_crossings.csv --netlist $work/CLEAN.json

# ROUTED DELAYS
ROUTE_NETLIST=$work/CLEAN.json ROUTE_CLOCKS=$cases/clocks.csv ROUTE_DELAYS=$work/delays.json \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $work/CLEAN.json --lpf $cases/pair.lpf \
    --seed 1 --post-route scripts/route_delays.py -q -l $work/pnr.log > $work/pnr.txt 2>&1 || { cat $work/pnr.txt; exit 1; }
expect pass "routed pair" "" $check --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/delays.json
expect fail "bound tighter than the route" "over the bound 0.01 ns" $check --crossings $cases/tight_crossings.csv --netlist $work/CLEAN.json --routed $work/delays.json
expect fail "pad bound tighter than the route" "status port:status_b: routed delay .* over the bound 0.01 ns" $check --crossings $cases/tight_status_crossings.csv --netlist $work/CLEAN.json --routed $work/delays.json

# STAGE PLACEMENT
# sync_place.py locks the pair into one slice before placement. Its broken copy matches
# no first stage, so the scatter hook can push the stages apart again. Both are judged
# on a table without the pad bound, because the second placement moves the pad logic.
sed 's/re.compile(r"sync_stage0")/re.compile(r"no_such_stage")/' constraints/sync_place.py > $work/sync_place_broken.py
cmp -s constraints/sync_place.py $work/sync_place_broken.py && { echo "test_cdc: the broken copy of sync_place.py is unchanged"; exit 1; }
mkdir -p $work/seed1
for variant in scattered joined locked unlocked; do
    hooks="--pre-route $cases/scatter_pair.py"
    [ $variant = joined ] && hooks="$hooks --pre-route constraints/sync_pairs.py"
    [ $variant = locked ] && hooks="--pre-place constraints/sync_place.py $hooks"
    [ $variant = unlocked ] && hooks="--pre-place $work/sync_place_broken.py $hooks"
    ROUTE_NETLIST=$work/CLEAN.json ROUTE_CLOCKS=$cases/clocks.csv ROUTE_DELAYS=$work/seed1/$variant.json \
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $work/CLEAN.json --lpf $cases/pair.lpf \
        --seed 1 --threads 1 $hooks --post-route scripts/route_delays.py -q -l $work/$variant.log > $work/$variant.txt 2>&1 \
        || { cat $work/$variant.txt; exit 1; }
done
grep -q "scatter_pair: .* moved to" $work/scattered.txt || { echo "test_cdc: scatter_pair.py moved nothing"; status=1; }
grep -q "sync_place: 1 synchronizer pairs locked" $work/locked.txt || { echo "test_cdc: sync_place.py locked no pair"; status=1; }

# An inverter ahead of the first stage is packed with it, so it is locked in the same slice.
ROUTE_NETLIST=$work/INVERTED.json ROUTE_CLOCKS=$cases/clocks.csv ROUTE_DELAYS=$work/seed1/inverted.json \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $work/INVERTED.json --lpf $cases/pair.lpf \
    --seed 1 --threads 1 --pre-place constraints/sync_place.py --pre-route $cases/scatter_pair.py \
    --post-route scripts/route_delays.py -q -l $work/inverted.log > $work/inverted.txt 2>&1 \
    || { cat $work/inverted.txt; exit 1; }
grep -q "1 of them with the LUT that feeds the first stage" $work/inverted.txt || { echo "test_cdc: sync_place.py left the inverter apart"; status=1; }
# A pair on a card clock is locked next to the logic that it feeds. The pair design
# has no card clock, so a copy of sync_place.py takes its destination clock for one.
sed 's/CARD_CLOCK = re.compile(r"card\\d_sclk\$")/CARD_CLOCK = re.compile(r"clk_b")/' constraints/sync_place.py > $work/sync_place_card.py
cmp -s constraints/sync_place.py $work/sync_place_card.py && { echo "test_cdc: the card-clock copy of sync_place.py is unchanged"; exit 1; }
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $work/CLEAN.json --lpf $cases/pair.lpf \
    --seed 1 --threads 1 --pre-place $work/sync_place_card.py --no-route -q -l $work/card.log > $work/card.txt 2>&1 \
    || { cat $work/card.txt; exit 1; }
grep -q "sync_place: 1 synchronizer pairs locked.* 1 of them on a card clock next to the logic" $work/card.txt \
    || { echo "test_cdc: sync_place.py did not lock the pair on a card clock"; status=1; }

expect fail "stages placed apart" "seed 1: level .* first-to-second stage route .* over the bound .* leaves .* ns to resolve" $check --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/scattered.json
expect pass "stages apart, listed as a routed miss" "known miss: seed 1: level .* MTBF .* assumed" $routed_listed --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/scattered.json
expect pass "count of listed misses" "1 listed misses, 0 faults" $routed_listed --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/scattered.json
expect pass "stages joined by sync_pairs.py" "" $check --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/joined.json
expect fail "routed miss listed but passes" "level is listed as a known routed miss but passes" $routed_listed --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/joined.json
expect pass "stages locked by sync_place.py" "" $check --crossings $cases/stage_crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/locked.json
expect pass "inverted input locked by sync_place.py" "" $check --crossings $cases/stage_crossings.csv --netlist $work/INVERTED.json --routed $work/seed1/inverted.json
expect fail "stages of the broken sync_place.py" "first-to-second stage route .* over the bound" $check --crossings $cases/stage_crossings.csv --netlist $work/CLEAN.json --routed $work/seed1/unlocked.json
expect fail "delay file of another netlist" "routed from another netlist" $check --crossings $cases/crossings.csv --netlist $work/GATED.json --routed $work/delays.json
expect fail "missing delay file" "delay file .* is missing" $check --crossings $cases/crossings.csv --netlist $work/CLEAN.json --routed $work/none.json
exit $status

#!/bin/sh
# Place, route and pack the whole design for one seed.
seed=${1:-1}
json=${JSON:-build/synth/vpkt_top.json}
out=${PNR_DIR:-build/pnr}/seed$seed

# Router1 is used because router2 diverged on half the seeds of runs 10 to 14 and
# gave slower paths on the seeds it did route.
router=${ROUTER:-router1}

# A seed is run again only when the content of its inputs changed.
stamp=$( (cat $json constraints/vpkt.lpf ${PREPLACE:-constraints/dcc_place.py} constraints/sync_place.py scripts/pnr.sh \
    constraints/card_ram_place.py scripts/placement_dump.py scripts/route_audit.py scripts/route_delays.py scripts/congestion_dump.py; nextpnr-ecp5 --version 2>&1;
    echo "$seed ${PLACER:-static} $router $PNR_EXTRA ${VPKT_CARD_PLACE:-0}"; cat constraints/card_place.py) | sha256sum)
if [ -f $out/inputs.sha ] && [ "$(cat $out/inputs.sha)" = "$stamp" ] && [ -f $out/status ]; then
    cat $out/summary.txt
    exit $(cat $out/status)
fi
rm -rf $out
mkdir -p $out

# The card boxes stalled the static placer's final legalisation on all four seeds of
# run 29, so they are applied only on request.
card_place=
if [ "${VPKT_CARD_PLACE:-0}" = 1 ]; then
    card_place="--pre-place constraints/card_place.py"
fi

# The routed netlist is kept, so the crossing and pad delays can be derived again
# by scripts/route_delays.py without routing. sync_place.py places the design once
# to find each synchronizer's tile, then locks every pair into one slice and lets
# the placer start again, which adds one placement to the run.
PLACEMENT_CSV=$out/placement.csv ROUTE_NETLIST=$json ROUTE_DELAYS=$out/route_delays.json \
ROUTE_SNAPSHOT=$out/routed.json.gz CONGESTION_CSV=$out/congestion.csv nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json $json --lpf constraints/vpkt.lpf \
    --pre-place ${PREPLACE:-constraints/dcc_place.py} --pre-place constraints/card_ram_place.py \
    --pre-place constraints/sync_place.py $card_place \
    --no-promote-globals --placer ${PLACER:-static} --router $router --seed $seed \
    --post-route scripts/placement_dump.py --post-route scripts/route_delays.py \
    --post-route scripts/congestion_dump.py \
    --report $out/report.json --textcfg $out/vpkt.config $PNR_EXTRA \
    -l $out/nextpnr.log > $out/stdout.txt 2>&1
status=$?

# Every buffer must be on the global that dcc_place.py expects, because nextpnr
# leaves a clock without a global unrouted and does not stop.
grep -o 'dcc_place: [^ ]* expects global [0-9]*' $out/stdout.txt | awk '{print $2, $5}' | sort > $out/globals_expected.txt
grep -o 'routing clock net [^ ]* using global [0-9]*' $out/nextpnr.log | awk '{print $4, $7}' | sort > $out/globals_routed.txt
if [ -s $out/globals_expected.txt ] && ! cmp -s $out/globals_expected.txt $out/globals_routed.txt; then
    echo "pnr: clock globals differ from dcc_place.py" | tee -a $out/stdout.txt
    diff $out/globals_expected.txt $out/globals_routed.txt || true
    status=1
fi

if grep -q 'route_audit: unrouted' $out/stdout.txt; then
    grep 'route_audit' $out/stdout.txt
    status=1
fi
if [ $status -eq 0 ]; then
    ecppack --compress $out/vpkt.config $out/vpkt.bit || status=1
fi
if [ -f $out/placement.csv ]; then
    python3 scripts/placement_png.py $out/placement.csv $out/placement.png
fi
python3 scripts/timing_summary.py $out/report.json $out/nextpnr.log > $out/summary.txt || status=1
cat $out/summary.txt
echo "$stamp" > $out/inputs.sha
echo $status > $out/status
exit $status

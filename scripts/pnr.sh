#!/bin/sh
# Place, route and pack the whole design for one seed.
set -e
seed=${1:-1}
json=${JSON:-build/synth/vpkt_top.json}
out=${PNR_DIR:-build/pnr}/seed$seed
mkdir -p $out

PLACEMENT_CSV=$out/placement.csv nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json $json --lpf constraints/vpkt.lpf \
    --pre-place ${PREPLACE:-constraints/dcc_place.py} \
    --no-promote-globals --placer ${PLACER:-static} --router ${ROUTER:-router2} --seed $seed \
    --post-route scripts/placement_dump.py \
    --report $out/report.json --textcfg $out/vpkt.config $PNR_EXTRA \
    -l $out/nextpnr.log > $out/stdout.txt

if grep -q 'route_audit: unrouted' $out/stdout.txt; then
    grep 'route_audit' $out/stdout.txt
    exit 1
fi

ecppack --compress $out/vpkt.config $out/vpkt.bit
python3 scripts/placement_png.py $out/placement.csv $out/placement.png || true
python3 scripts/timing_summary.py $out/report.json $out/nextpnr.log > $out/summary.txt
cat $out/summary.txt

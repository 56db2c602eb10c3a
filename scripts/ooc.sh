#!/bin/sh
set -e
if [ $# -lt 2 ]; then
    echo "usage: CLOCKS=\"clk=150 core_clk=125\" $0 TOP FILE..." >&2
    exit 1
fi
cd "$(dirname "$0")/.."

top=$1
shift
out=${OOC_DIR:-build/ooc}/$top
mkdir -p $out

scripts/synth.sh $top $out/$top.json $out/yosys.log $out/stat.txt $*

: > $out/clocks.py
for clock in ${CLOCKS:-clk=150}; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> $out/clocks.py
done

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json $out/$top.json --pre-pack $out/clocks.py --seed ${SEED:-1} \
    --report $out/report.json -l $out/nextpnr.log > /dev/null 2>&1

grep -E 'Max frequency for clock' $out/nextpnr.log | tail -n $(echo ${CLOCKS:-clk=150} | wc -w)
awk '/design hierarchy/ { top = 1 } top' $out/stat.txt | grep -E 'LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C' 

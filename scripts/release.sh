#!/bin/bash
# Every full-size check of a release, from a clean checkout with an empty build folder.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/release

if [ -n "$(git status --porcelain --untracked-files=normal)" ]; then
    echo "release: the checkout has changes; a release runs on a clean checkout" >&2
    exit 1
fi
if [ -d $build ] && [ -n "$(ls -A $build 2>/dev/null)" ]; then
    echo "release: $build is not empty; a release starts from an empty build folder" >&2
    exit 1
fi
mkdir -p $out
git rev-parse HEAD > $out/commit
date -u +%s > $out/start

check() {
    local name=$1
    shift
    local begin=$(date +%s)
    "$@" > $out/$name.log 2>&1
    echo "$? $(( $(date +%s) - begin ))" > $out/$name.rc
}

# SYNTHESIS FIRST
# The seeds, the crossing check, the netlist smoke test and CI's pack share its netlist.
check synth make synth BUILD=$build

# PINS AGAINST THE FREEZE
check pin-freeze python3 scripts/freeze_diff.py

# EVERY CHECK SIDE BY SIDE
# Each top-level run gets its own testbench build folder, so no two builds meet. CI
# holds the netlist crossing check.
VPKT_VERIF_BUILD=$build/verif-ci check ci make ci BUILD=$build &
check seeds make seeds BUILD=$build &
VPKT_VERIF_BUILD=$build/verif-full check full make full BUILD=$build &
VPKT_VERIF_BUILD=$build/verif-long check long make long BUILD=$build &
check coverage make coverage BUILD=$build &
check netlist-smoke make netlist-smoke BUILD=$build &
check fourstate make fourstate BUILD=$build &
wait

# ROUTED CROSSING BOUNDS OF EVERY SEED, PLL PHASE SETTING OF THE PACKED IMAGE
check cdc-routed make cdc-routed BUILD=$build
check pll-phase make pll-phase BUILD=$build

# SUMMARY
# A check that passes with failures it lists as known misses shows how many it listed.
listed_misses() {
    local log=$out/$1.log
    [ -f $log ] || { echo 0; return; }
    {
        grep -cE '^(KNOWN MISS |cdc_check: known miss: )' $log
        grep -oE '[0-9]+ xfailed' $log | awk '{ sum += $1 } END { print sum + 0 }'
    } | awk '{ sum += $1 } END { print sum + 0 }'
}

failed=0
printf '%-16s %-26s %8s\n' check result seconds | tee $out/summary.txt
for name in synth pin-freeze ci seeds full long coverage netlist-smoke fourstate cdc-routed pll-phase; do
    if [ -f $out/$name.rc ]; then
        read rc seconds < $out/$name.rc
    else
        rc=missing
        seconds=-
    fi
    if [ "$rc" = 0 ]; then result=pass; else result=FAIL; failed=1; fi
    misses=$(listed_misses $name)
    if [ "$misses" -gt 0 ]; then result="$result, $misses listed misses"; fi
    printf '%-16s %-26s %8s\n' $name "$result" $seconds | tee -a $out/summary.txt
done
echo "commit $(cat $out/commit), $(( $(date -u +%s) - $(cat $out/start) )) s" | tee -a $out/summary.txt
exit $failed

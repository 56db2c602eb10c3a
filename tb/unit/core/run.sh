#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${CORE_UNIT_OUT:-build/core/unit}

verilator --lint-only -Wall --top-module vpkt_core rtl/core/*.v
python3 tb/unit/core/core_test.py --out "$out" "$@"
CORE_UNIT_OUT=$out sh tb/unit/core/store_check.sh

# Faults the reference never sees must fail the check: a bit flipped in the card
# words, a CRC error flag on a good line, and the wrong bank offered after a core reset
python3 tb/unit/core/core_test.py --out "$out" --inject payload basic
python3 tb/unit/core/core_test.py --out "$out" --inject crc line_errors
python3 tb/unit/core/core_test.py --out "$out" --inject bank resets

# Emits allowed in consecutive cycles must fail the emit spacing check itself
broken=$out/emits_adjacent
rm -rf $broken
mkdir -p $broken/rtl
cp rtl/core/*.v $broken/rtl/
sed -i 's/decide     = state == S_DATA \&\& !emit \&\& /decide     = state == S_DATA \&\& /' $broken/rtl/vpkt_unpacker.v
if cmp -s rtl/core/vpkt_unpacker.v $broken/rtl/vpkt_unpacker.v; then
    echo "FAIL emits_adjacent: edit did not apply"; exit 1
fi
if python3 tb/unit/core/core_test.py --out $broken --rtl $broken/rtl basic > $broken/result.txt 2>&1; then
    echo "FAIL emits_adjacent: broken copy passed"; exit 1
fi
if ! grep -q "emits in consecutive cycles" $broken/basic.log; then
    echo "FAIL emits_adjacent: not caught by the emit spacing check"; exit 1
fi
echo "CAUGHT emits_adjacent: $(grep -m1 'emits in consecutive cycles' $broken/basic.log)"

# Each retiming rule broken in a copy must fail its own check. Two copies run at once.
status=0
grep -v '^#' tests/cases/core_rules/broken_copies.txt > $out/rule_copies.txt
running=""
while IFS='|' read -r name file scenario expect top_scenario record script; do
    broken=$out/rules/$name
    rm -rf $broken
    mkdir -p $broken/rtl
    cp rtl/core/*.v $broken/rtl/
    sed -i "$script" $broken/rtl/$file
    if cmp -s rtl/core/$file $broken/rtl/$file; then
        echo "NOT APPLIED" > $broken/result.txt
        continue
    fi
    python3 tb/unit/core/core_test.py --out $broken --rtl $broken/rtl $scenario > $broken/result.txt 2>&1 &
    running="$running $!"
    set -- $running
    if [ $# -ge 2 ]; then
        wait $1 || true
        shift
        running="$*"
    fi
done < $out/rule_copies.txt
wait

while IFS='|' read -r name file scenario expect top_scenario record script; do
    broken=$out/rules/$name
    if grep -q '^NOT APPLIED' $broken/result.txt; then
        echo "FAIL $name: edit did not apply"; status=1
    elif grep -q '^PASS' $broken/result.txt; then
        echo "FAIL $name: broken copy passed"; status=1
    elif ! grep -q "^ERR .*$expect" $broken/$scenario.log; then
        echo "FAIL $name: not caught by \"$expect\""; status=1
    else
        echo "CAUGHT $name: $(grep -m1 "^ERR .*$expect" $broken/$scenario.log)"
    fi
done < $out/rule_copies.txt
[ $status -eq 0 ]

# Core table against the bench's own reference
table=$out/core_table
mkdir -p $table
iverilog -g2012 -o $table/tb.vvp -s tb_core_table tb/unit/core/tb_core_table.sv \
    rtl/core/vpkt_core_table.v rtl/core/vpkt_table_block.v rtl/core/vpkt_lut_fifo.v
vvp -n $table/tb.vvp | tee $table/table.log
grep -q "^PASS" $table/table.log

# Broken copies of the table, each of which must fail its own check. Two control
# writes of one flow can reach both banks in consecutive cycles, so the copy without
# its epoch forward must fail the flush mask check, and a flush a cycle early or late
# must fail the bank check on the side of the flush that it moves into.
grep -v '^#' tests/cases/core_table/broken_copies.txt > $table/copies.txt
while IFS='|' read -r name lines expect script; do
    broken=$out/table_copies/$name
    rm -rf $broken
    mkdir -p $broken
    sed "$script" rtl/core/vpkt_core_table.v > $broken/vpkt_core_table.v
    changed=$(diff rtl/core/vpkt_core_table.v $broken/vpkt_core_table.v | grep -c '^>' || true)
    if [ "$changed" != "$lines" ]; then
        echo "FAIL $name: edit changed $changed lines, not $lines"; exit 1
    fi
    iverilog -g2012 -o $broken/tb.vvp -s tb_core_table tb/unit/core/tb_core_table.sv \
        $broken/vpkt_core_table.v rtl/core/vpkt_table_block.v rtl/core/vpkt_lut_fifo.v
    vvp -n $broken/tb.vvp < /dev/null > $broken/table.log 2>&1 || true
    if grep -q "^PASS" $broken/table.log; then
        echo "FAIL $name: broken copy passed"; exit 1
    fi
    if ! grep -q "$expect" $broken/table.log; then
        echo "FAIL $name: not caught by \"$expect\""; exit 1
    fi
    echo "CAUGHT $name: $(grep -m1 "$expect" $broken/table.log)"
done < $table/copies.txt

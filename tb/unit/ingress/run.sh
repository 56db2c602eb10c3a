#!/bin/sh
cd "$(dirname "$0")/../../.."
out=${INGRESS_UNIT_OUT:-build/ingress/unit}
mkdir -p $out
status=0
rtl="rtl/ingress/*.v rtl/cdc/*.v"
tb=tb/unit/ingress

# LINT
if verilator --lint-only -Wall --top-module vpkt_card_rx $rtl > $out/lint.log 2>&1; then
    echo "PASS lint"
else
    head -20 $out/lint.log; echo "FAIL lint"; status=1
fi

# DECODER
iverilog -g2012 -I$tb -o $out/dec.vvp $tb/tb_dec8b10b.sv rtl/ingress/vpkt_dec8b10b.v &&
    vvp -n $out/dec.vvp > $out/dec.log
if grep -q '^PASS' $out/dec.log; then grep '^PASS' $out/dec.log; else tail -5 $out/dec.log; echo "FAIL decoder"; status=1; fi

# RECEIVER
build() {
    verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$tb \
        --top-module tb_card_rx -Mdir $1 $tb/tb_card_rx.sv $2 > $1.log 2>&1
}

# A run listed in tests/known_misses.txt still runs. Its failure is reported with the
# listed reason, and a pass fails until the line is taken off the list.
known() { grep "^ingress\.$1:" tests/known_misses.txt | cut -d: -f2-; }

run() {
    name=$1; shift
    if $out/obj/Vtb_card_rx "$@" > $out/$name.log 2>&1 && grep -q '^PASS' $out/$name.log; then
        if [ -n "$(known $name)" ]; then
            echo "FAIL $name passes but is listed in tests/known_misses.txt"; status=1
        else
            echo "PASS $name: $(grep '^lines' $out/$name.log)"
        fi
    else
        grep -E 'ERROR|FAIL' $out/$name.log | head -5
        if [ -n "$(known $name)" ]; then
            echo "KNOWN MISS $name:$(known $name)"
        else
            echo "FAIL $name"; status=1
        fi
    fi
}

expect_fail() {
    name=$1; binary=$2; shift 2
    if $binary "$@" > $out/$name.log 2>&1 && grep -q '^PASS' $out/$name.log; then
        echo "FAIL $name: the check did not catch it"; status=1
    else
        echo "PASS $name: caught ($(grep -m1 -E 'ERROR|FAIL' $out/$name.log | sed 's/^[0-9]* //'))"
    fi
}

if build $out/obj "$rtl"; then
    run clean_1      +seed=1 +frames=400
    run clean_2      +seed=2 +frames=400 +ppm=300
    run clean_3      +seed=3 +frames=400 +ppm=-300 +max_length=4000
    run skew_0       +seed=4 +frames=300 +skew=0
    run skew_30      +seed=5 +frames=300 +skew=30 +ppm=250
    run skew_30_b    +seed=6 +frames=300 +skew=30 +ppm=-250
    run card_reset   +seed=7 +frames=400 +card_resets=3 +ppm=200
    run clock_stop   +seed=8 +frames=300 +clock_stops=2 +ppm=-200
    run core_reset   +seed=9 +frames=300 +core_resets=2
    run mixed_events +seed=10 +frames=500 +card_resets=1 +clock_stops=1 +core_resets=1 +ppm=300
    run overflow     +seed=11 +frames=400 +overflow=1
    run lane_slips   +seed=14 +frames=500 +slips=4 +ppm=-150
    run closed_eye   +seed=15 +frames=200 +closed=1
    run relock       +seed=215 +frames=60 +skew=30 +card_resets=2 +expect_relock=1
    run align8_skew30   +seed=40 +frames=200 +skew=30 +align_gap=8 +card_resets=4
    run align8_skew30_b +seed=48 +frames=200 +skew=30 +align_gap=8 +card_resets=4
    run align8_skew30_c +seed=21 +frames=300 +skew=30 +align_gap=8 +card_resets=4 +ppm=150
    run align8_skew20   +seed=23 +frames=300 +skew=20 +align_gap=8 +card_resets=4 +ppm=-150
    run align8_mixed    +seed=24 +frames=400 +align_gap=8 +clock_stops=1 +card_resets=2 +core_resets=1 +ppm=300
    expect_fail bad_line $out/obj/Vtb_card_rx +seed=12 +frames=200 +bad=1
    expect_fail bad_column $out/obj/Vtb_card_rx +seed=25 +frames=200 +skew=30 +align_gap=8 +bad_column=1
else
    tail -20 $out/obj.log; echo "FAIL build"; status=1
fi

# SECOND SIMULATOR
iverilog -g2012 -I$tb -o $out/tb.vvp $tb/tb_card_rx.sv $rtl &&
    vvp -n $out/tb.vvp +seed=13 +frames=25 +max_length=300 > $out/icarus.log 2>&1
if grep -q '^PASS' $out/icarus.log; then echo "PASS icarus: $(grep '^lines' $out/icarus.log)"; else
    grep -E 'ERROR|FAIL' $out/icarus.log | head -5; echo "FAIL icarus"; status=1; fi

# BROKEN COPIES
mkdir -p $out/mutant
cp rtl/ingress/*.v $out/mutant/
sed -i "s/6'b100101:       value = 5'd9;/6'b100101:       value = 5'd8;/" $out/mutant/vpkt_dec8b10b.v
iverilog -g2012 -I$tb -o $out/dec_mutant.vvp $tb/tb_dec8b10b.sv $out/mutant/vpkt_dec8b10b.v
expect_fail decoder_table vvp -n $out/dec_mutant.vvp

cp rtl/ingress/*.v $out/mutant/
sed -i "s/RESIDUE_PAD1 = 32'h39DD08E2/RESIDUE_PAD1 = 32'h39DD08E3/" $out/mutant/vpkt_rx_parser.v
if build $out/obj_mutant "$out/mutant/*.v rtl/cdc/*.v"; then
    expect_fail crc_residue $out/obj_mutant/Vtb_card_rx +seed=1 +frames=200
else
    echo "FAIL mutant build"; status=1
fi

[ $status -eq 0 ] && echo "PASS ingress unit tests" || echo "FAIL ingress unit tests"
exit $status

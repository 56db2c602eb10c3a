#!/bin/bash
cd "$(dirname "$0")/../../.."
out=${INGRESS_UNIT_OUT:-build/ingress/unit}
mkdir -p $out
status=0
rtl="rtl/ingress/*.v rtl/cdc/*.v"
tb=tb/unit/ingress

# A run listed in tests/known_misses.txt still runs. Its failure is reported with the
# listed reason, and a pass fails until the line is taken off the list.
known() { grep "^ingress\.$1:" tests/known_misses.txt | cut -d: -f2-; }

# Simulations run in the background, at most jobs at once, and are judged in the
# order listed once all have ended.
jobs=${INGRESS_UNIT_JOBS:-$(nproc)}
listed=""

start() {
    name=$1; shift
    while [ $(jobs -pr | wc -l) -ge $jobs ]; do wait -n; done
    ( "$@" > $out/$name.log 2>&1; echo $? > $out/$name.rc ) &
}

run() {
    name=$1; shift
    rm -f $out/$name.rc
    start $name $out/obj/Vtb_card_rx "$@"
    listed="$listed run:$name"
}

run_map() {
    name=$1; shift
    rm -f $out/$name.rc
    start $name $out/obj_lane_map/Vtb_lane_map "$@"
    listed="$listed run:$name"
}

expect_fail() {
    name=$1; shift
    rm -f $out/$name.rc
    if [ -x "$1" ] || command -v "$1" > /dev/null; then
        start $name "$@"
    else
        echo "missing $1" > $out/$name.log
    fi
    listed="$listed fail:$name"
}

passed() { [ "$(cat $out/$1.rc 2>/dev/null)" = 0 ] && grep -q '^PASS' $out/$1.log; }

judge_run() {
    name=$1
    if passed $name; then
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

judge_fail() {
    name=$1
    if [ ! -f $out/$name.rc ]; then
        echo "FAIL $name: the check did not run ($(head -1 $out/$name.log))"; status=1
    elif passed $name; then
        echo "FAIL $name: the check did not catch it"; status=1
    elif ! grep -q -E 'ERROR|FAIL' $out/$name.log; then
        echo "FAIL $name: the run stopped without a failure of its own ($(tail -1 $out/$name.log))"; status=1
    else
        echo "PASS $name: caught ($(grep -m1 -E 'ERROR|FAIL' $out/$name.log | sed 's/^[0-9]* //'))"
    fi
}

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

# SECOND SIMULATOR
# Icarus is the slowest run and needs no Verilator build, so it starts first.
rm -f $out/icarus.rc $out/icarus.log
start icarus sh -c "iverilog -g2012 -I$tb -o $out/tb.vvp $tb/tb_card_rx.sv $rtl && vvp -n $out/tb.vvp +seed=13 +frames=25 +max_length=300 +directed=1"
listed="$listed run:icarus"

# RECEIVER
build() {
    verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$tb \
        --top-module tb_card_rx -Mdir $1 $tb/tb_card_rx.sv $2 > $1.log 2>&1
}

# BROKEN COPIES
# Each copy carries one fault that a listed run must catch.
mutant() {
    mkdir -p $out/mutant_$1
    cp rtl/ingress/*.v $out/mutant_$1/
    sed -i "$3" $out/mutant_$1/$2
    if cmp -s rtl/ingress/$2 $out/mutant_$1/$2; then
        echo "FAIL mutant $1: the fault was not planted"; status=1
    fi
}
mutant crc_residue vpkt_rx_parser.v "s/RESIDUE_PAD1 = 32'h39DD08E2/RESIDUE_PAD1 = 32'h39DD08E3/"
mutant pad_length vpkt_rx_parser.v "s/ \&\& (residue_match || !other_match);/;/"
mutant deskew_limit_4 vpkt_rx_deskew.v "s/parameter SKEW_LIMIT = 5 /parameter SKEW_LIMIT = 4 /"
mutant deskew_limit_6 vpkt_rx_deskew.v "s/parameter SKEW_LIMIT = 5 /parameter SKEW_LIMIT = 6 /"
mutant deskew_no_undo vpkt_rx_deskew.v "s/locked    <= col_align == 3'b111;/locked    <= 1'b1;/"

# LANE MAP
# The map pages with the core's lane port, driven as the training drives them.
build_map() {
    verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_map \
        -Mdir $1 $tb/tb_lane_map.sv $2 rtl/ctrl/vpkt_lane_port.v rtl/cdc/*.v > $1.log 2>&1
}
mutant map_front_page vpkt_lane_map.v "s/write_address <= {!page, load_lane/write_address <= {page, load_lane/"
mutant map_flip_cut vpkt_lane_map.v "s/^            run_wait     <= 1'b0;/            run_wait     <= |sweeps;/"
mutant map_not_refused vpkt_lane_map.v "s/read_refused <= read_second \&\& !read_sweeps \&\& !core_taken;/read_refused <= 1'b0;/"
mutant map_torn_word vpkt_lane_map.v "s/read_first ? read_page : core_page/core_page/"
map_copies="map_front_page map_flip_cut map_not_refused map_torn_word"

# The receiver and its broken copies build side by side, at most jobs at once.
throttle() { while [ $(jobs -pr | wc -l) -ge $jobs ]; do wait -n; done; }
build $out/obj "$rtl" & main_build=$!
builds=""
for name in crc_residue deskew_limit_4 deskew_limit_6 deskew_no_undo; do
    throttle
    build $out/obj_$name "$out/mutant_$name/*.v rtl/cdc/*.v" & builds="$builds $!"
done
throttle
build_map $out/obj_lane_map rtl/ingress/vpkt_lane_map.v & builds="$builds $!"
for name in $map_copies; do
    throttle
    build_map $out/obj_$name $out/mutant_$name/vpkt_lane_map.v & builds="$builds $!"
done
wait $main_build; built=$?
for pid in $builds; do wait $pid; done

# Seed 3 meets a flip between the two halves of a word read.
rm -f $out/lane_map_icarus.rc $out/lane_map_icarus.log
start lane_map_icarus sh -c "iverilog -g2012 -o $out/lane_map.vvp $tb/tb_lane_map.sv rtl/ingress/vpkt_lane_map.v rtl/ctrl/vpkt_lane_port.v rtl/cdc/*.v && vvp -n $out/lane_map.vvp +seed=7"
listed="$listed run:lane_map_icarus"
if [ -x $out/obj_lane_map/Vtb_lane_map ]; then
    run_map lane_map_1 +seed=1
    run_map lane_map_2 +seed=2 +tap_min=12 +tap_max=16 +flips=20
    run_map lane_map_flip_word +seed=3
    run_map lane_map_slow +seed=4 +tap_min=60 +tap_max=90 +flips=4
    expect_fail map_front_page $out/obj_map_front_page/Vtb_lane_map +seed=1
    expect_fail map_flip_cut $out/obj_map_flip_cut/Vtb_lane_map +seed=1
    expect_fail map_not_refused $out/obj_map_not_refused/Vtb_lane_map +seed=1
    expect_fail map_torn_word $out/obj_map_torn_word/Vtb_lane_map +seed=3
else
    tail -20 $out/obj_lane_map.log; echo "FAIL lane map build"; status=1
fi

# Only the directed frames send lines one or two bytes off L in the columns that L gives,
# so this copy runs them alone, in Icarus, to save a build. It takes as long as the two
# long runs below and starts with them.
rm -f $out/pad_length.rc
start pad_length sh -c "iverilog -g2012 -I$tb -o $out/pad_length.vvp $tb/tb_card_rx.sv $out/mutant_pad_length/*.v rtl/cdc/*.v && vvp -n $out/pad_length.vvp +seed=13 +frames=0 +max_length=300 +directed=1"
listed="$listed fail:pad_length"

if [ $built -eq 0 ]; then
    # The two long runs start first, as they set the total time.
    run align8_skew30_searches +seed=61 +frames=1200 +max_length=200 +skew=30 +align_gap=8 +card_resets=149 +idle_training=1 +redraw=1 +min_searches=150
    run align8_skew33_searches +seed=60 +frames=1200 +max_length=200 +skew=33 +align_gap=8 +card_resets=149 +idle_training=1 +redraw=1 +min_searches=150
    expect_fail deskew_limit_6 $out/obj_deskew_limit_6/Vtb_card_rx +seed=61 +frames=1200 +max_length=200 +skew=30 +align_gap=8 +card_resets=149 +idle_training=1 +redraw=1 +min_searches=150
    run directed      +seed=30 +frames=100 +directed=1
    run directed_skew +seed=31 +frames=100 +directed=1 +skew=30 +ppm=-300 +align_gap=8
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
    run relock       +seed=215 +frames=60 +skew=30 +card_resets=2 +expect_relock=1 +false_align=3
    run relock_b     +seed=216 +frames=200 +card_resets=3 +ppm=-250 +expect_relock=1 +false_align=4
    run align8_skew30   +seed=40 +frames=200 +skew=30 +align_gap=8 +card_resets=4
    run align8_skew30_b +seed=48 +frames=200 +skew=30 +align_gap=8 +card_resets=4
    run align8_skew30_c +seed=21 +frames=300 +skew=30 +align_gap=8 +card_resets=4 +ppm=150
    run align8_skew20   +seed=23 +frames=300 +skew=20 +align_gap=8 +card_resets=4 +ppm=-150
    run align8_mixed    +seed=24 +frames=400 +align_gap=8 +clock_stops=1 +card_resets=2 +core_resets=1 +ppm=300
    expect_fail bad_line $out/obj/Vtb_card_rx +seed=12 +frames=200 +bad=1
    expect_fail bad_column $out/obj/Vtb_card_rx +seed=25 +frames=200 +skew=30 +align_gap=8 +bad_column=1
    expect_fail crc_residue $out/obj_crc_residue/Vtb_card_rx +seed=1 +frames=200
    expect_fail deskew_limit_4 $out/obj_deskew_limit_4/Vtb_card_rx +seed=60 +frames=1200 +max_length=200 +skew=33 +align_gap=8 +card_resets=149 +idle_training=1 +redraw=1 +min_searches=150
    expect_fail deskew_no_undo $out/obj_deskew_no_undo/Vtb_card_rx +seed=215 +frames=60 +skew=30 +card_resets=2 +expect_relock=1 +false_align=3
else
    tail -20 $out/obj.log; echo "FAIL build"; status=1
fi

# DECODER TABLE
mkdir -p $out/mutant
cp rtl/ingress/*.v $out/mutant/
sed -i "s/6'b100101:       value = 5'd9;/6'b100101:       value = 5'd8;/" $out/mutant/vpkt_dec8b10b.v
iverilog -g2012 -I$tb -o $out/dec_mutant.vvp $tb/tb_dec8b10b.sv $out/mutant/vpkt_dec8b10b.v
expect_fail decoder_table vvp -n $out/dec_mutant.vvp

mkdir -p $out/mutant_align
cp rtl/ingress/vpkt_dec8b10b.v $out/mutant_align/
sed -i "s/k28 \&\& (fghj == 4'b0011 || fghj == 4'b1100)/k28 \&\& fghj == 4'b0011/" $out/mutant_align/vpkt_dec8b10b.v
if cmp -s rtl/ingress/vpkt_dec8b10b.v $out/mutant_align/vpkt_dec8b10b.v; then
    echo "FAIL mutant decoder_align: the fault was not planted"; status=1
fi
iverilog -g2012 -I$tb -o $out/dec_align.vvp $tb/tb_dec8b10b.sv $out/mutant_align/vpkt_dec8b10b.v
expect_fail decoder_align vvp -n $out/dec_align.vvp

wait
for entry in $listed; do
    case $entry in
        run:*)  judge_run ${entry#run:} ;;
        fail:*) judge_fail ${entry#fail:} ;;
    esac
done

for name in crc_residue deskew_limit_4 deskew_limit_6 deskew_no_undo; do
    [ -x $out/obj_$name/Vtb_card_rx ] || { tail -5 $out/obj_$name.log; echo "FAIL mutant build $name"; status=1; }
done
for name in $map_copies; do
    [ -x $out/obj_$name/Vtb_lane_map ] || { tail -5 $out/obj_$name.log; echo "FAIL mutant build $name"; status=1; }
done

[ $status -eq 0 ] && echo "PASS ingress unit tests" || echo "FAIL ingress unit tests"
exit $status

#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${CDC_UNIT_OUT:-build/egress/cdc}
mkdir -p $out
status=0

run() {
    name=$1; shift
    iverilog -g2012 -o $out/$name "$@"
    if vvp -n $out/$name | tee $out/$name.log | grep -q '^PASS'; then
        grep '^PASS' $out/$name.log
    else
        grep -E '^(FAIL|ERROR)' $out/$name.log | head -3
        echo "FAIL $name"
        status=1
    fi
}

# GOOD RTL
for bits in 4 6 10; do
    run fifo_$bits -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=$bits rtl/cdc/*.v tb/unit/cdc/tb_cdc_fifo.sv
    run fifo_${bits}_slow_read -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=$bits \
        -Ptb_cdc_fifo.WR_HALF=2000 -Ptb_cdc_fifo.RD_HALF=5333 -Ptb_cdc_fifo.SEED=9 rtl/cdc/*.v tb/unit/cdc/tb_cdc_fifo.sv
done
for bits in 6 9; do
    run fifo_${bits}_wide -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=$bits -Ptb_cdc_fifo.WIDE_BLOCK=1 \
        rtl/cdc/*.v tb/unit/cdc/tb_cdc_fifo.sv
    run fifo_${bits}_wide_slow_read -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=$bits -Ptb_cdc_fifo.WIDE_BLOCK=1 \
        -Ptb_cdc_fifo.WR_HALF=2000 -Ptb_cdc_fifo.RD_HALF=5333 -Ptb_cdc_fifo.SEED=9 rtl/cdc/*.v tb/unit/cdc/tb_cdc_fifo.sv
done
for rd_half in 2550 5333; do
    run fifo_10_ahead_$rd_half -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=10 -Ptb_cdc_fifo.READ_AHEAD=1 \
        -Ptb_cdc_fifo.RD_HALF=$rd_half -Ptb_cdc_fifo.SEED=5 rtl/cdc/*.v tb/unit/cdc/tb_cdc_fifo.sv
done
run handshake -s tb_cdc_handshake rtl/cdc/*.v tb/unit/cdc/tb_cdc_handshake.sv
run handshake_slow_dst -s tb_cdc_handshake -Ptb_cdc_handshake.SRC_HALF=3000 \
    -Ptb_cdc_handshake.DST_HALF=7100 -Ptb_cdc_handshake.SEED=11 rtl/cdc/*.v tb/unit/cdc/tb_cdc_handshake.sv

# BROKEN COPIES
# Each copy must make its testbench fail.
mutant() {
    name=$1; file=$2; from=$3; to=$4; shift 4
    mkdir -p $out/$name
    cp rtl/cdc/*.v $out/$name/
    sed -i "s/$from/$to/" $out/$name/$file
    if cmp -s rtl/cdc/$file $out/$name/$file; then
        echo "FAIL $name: edit did not apply"; status=1; return
    fi
    iverilog -g2012 -o $out/$name/sim "$@" $out/$name/cdc_*.v
    if vvp -n $out/$name/sim > $out/$name/sim.log 2>&1 && grep -q '^PASS' $out/$name/sim.log; then
        echo "FAIL $name: broken copy passed"; status=1
    else
        echo "CAUGHT $name: $(grep -m1 -E '^(ERROR|FAIL)' $out/$name/sim.log)"
    fi
}

mutant fifo_read_side_not_coupled cdc_fifo.v \
    'rd_reset_join (.a(wr_rst), .b(rd_rst)' 'rd_reset_join (.a(1'"'"'b0), .b(rd_rst)' \
    -s tb_cdc_fifo tb/unit/cdc/tb_cdc_fifo.sv
mutant fifo_full_off_by_one cdc_fifo.v \
    "{2'b11, {(ADDR_BITS-1)" "{2'b01, {(ADDR_BITS-1)" \
    -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=10 tb/unit/cdc/tb_cdc_fifo.sv
mutant fifo_read_latency_short cdc_fifo.v \
    "arrive   = in_flight\[1\]" "arrive   = in_flight[0]" \
    -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=10 tb/unit/cdc/tb_cdc_fifo.sv
mutant fifo_ahead_pop_from_present_head cdc_fifo.v \
    "pop_ahead <= rd_en \&\& head_next;" "pop_ahead <= rd_en \&\& !out_free[0];" \
    -s tb_cdc_fifo -Ptb_cdc_fifo.ADDR_BITS=10 -Ptb_cdc_fifo.READ_AHEAD=1 tb/unit/cdc/tb_cdc_fifo.sv
mutant fifo_wide_latch_not_held cdc_fifo.v \
    'assign advance  = !fresh \&\& (!shown || rd_en);' 'assign advance  = !shown || rd_en;' \
    -s tb_cdc_fifo -Ptb_cdc_fifo.WIDE_BLOCK=1 -Ptb_cdc_fifo.ADDR_BITS=6 tb/unit/cdc/tb_cdc_fifo.sv
mutant fifo_wide_head_shown_early cdc_fifo.v \
    'shown <= !advance;' 'shown <= fresh || (shown \&\& !rd_en) || fetch;' \
    -s tb_cdc_fifo -Ptb_cdc_fifo.WIDE_BLOCK=1 -Ptb_cdc_fifo.ADDR_BITS=6 tb/unit/cdc/tb_cdc_fifo.sv
mutant fifo_wide_latch_free_running cdc_fifo.v \
    '                if (advance)$' '                if (1)' \
    -s tb_cdc_fifo -Ptb_cdc_fifo.WIDE_BLOCK=1 -Ptb_cdc_fifo.ADDR_BITS=6 tb/unit/cdc/tb_cdc_fifo.sv
mutant handshake_source_not_coupled cdc_handshake.v \
    'src_reset_join (.a(src_rst), .b(dst_rst)' 'src_reset_join (.a(src_rst), .b(1'"'"'b0)' \
    -s tb_cdc_handshake tb/unit/cdc/tb_cdc_handshake.sv
mutant handshake_destination_not_coupled cdc_handshake.v \
    'dst_reset_join (.a(src_rst), .b(dst_rst)' 'dst_reset_join (.a(1'"'"'b0), .b(dst_rst)' \
    -s tb_cdc_handshake tb/unit/cdc/tb_cdc_handshake.sv

# INSTANTIATED BLOCK RAM
# The synthesized block FIFO must match its RTL, and each broken copy must not.
if sh tb/unit/cdc/fifo_block_check.sh > $out/block_check.log 2>&1; then
    grep '^PASS' $out/block_check.log
else
    grep -E '^(ERROR|FAIL)' $out/block_check.log | head -3
    echo "FAIL fifo block check"
    status=1
fi

block_mutant() {
    name=$1; from=$2; to=$3
    mkdir -p $out/$name
    cp rtl/cdc/*.v $out/$name/
    sed -i "s/$from/$to/" $out/$name/cdc_fifo.v
    if cmp -s rtl/cdc/cdc_fifo.v $out/$name/cdc_fifo.v; then
        echo "FAIL $name: edit did not apply"; status=1; return
    fi
    if sh tb/unit/cdc/fifo_block_check.sh $out/$name > $out/$name/check.log 2>&1; then
        echo "FAIL $name: broken copy passed"; status=1
    else
        echo "CAUGHT $name: $(grep -m1 -E '^(ERROR|FAIL)' $out/$name/check.log)"
    fi
}

block_mutant block_without_output_register '.REGMODE_B    ("OUTREG")' '.REGMODE_B    ("NOREG")'
block_mutant block_high_byte_not_written '.ADA1  (1.b1)' ".ADA1  (1'b0)"
block_mutant wide_read_enable_tied '.CEB   (advance)' ".CEB   (1'b1)"
block_mutant wide_top_byte_not_written '.ADA3  (1.b1)' ".ADA3  (1'b0)"
block_mutant wide_write_on_every_cycle '.CEA   (write)' ".CEA   (1'b1)"

# CROSSING CHECK OF THE WIDE BLOCKS
if bash tb/unit/cdc/fifo_crossing_check.sh > $out/crossing_check.log 2>&1; then
    grep '^PASS' $out/crossing_check.log
else
    grep -E '^(ERROR|FAIL)' $out/crossing_check.log | head -5
    echo "FAIL wide FIFO crossing check"
    status=1
fi

exit $status

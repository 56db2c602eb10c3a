#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${EGRESS_UNIT_OUT:-build/egress/unit}
mkdir -p $out
status=0

iverilog -g2012 -o $out/sim -s tb_egress_tx rtl/cdc/*.v rtl/egress/*.v tb/unit/egress/tb_egress_tx.sv
if vvp -n $out/sim > $out/sim.log 2>&1 && grep -q '^PASS' $out/sim.log; then
    grep '^PASS' $out/sim.log
else
    grep -E '^(ERROR|FAIL)' $out/sim.log | head -5
    echo "FAIL tb_egress_tx"
    status=1
fi

# BROKEN COPIES
mutant() {
    name=$1; file=$2; from=$3; to=$4
    mkdir -p $out/$name
    cp rtl/cdc/*.v rtl/egress/*.v $out/$name/
    sed -i "s/$from/$to/" $out/$name/$file
    if cmp -s $out/$name/$file $(ls rtl/*/$file); then
        echo "FAIL $name: edit did not apply"; status=1; return
    fi
    iverilog -g2012 -o $out/$name/sim -s tb_egress_tx $out/$name/*.v tb/unit/egress/tb_egress_tx.sv
    if vvp -n $out/$name/sim > $out/$name/sim.log 2>&1 && grep -q '^PASS' $out/$name/sim.log; then
        echo "FAIL $name: broken copy passed"; status=1
    else
        echo "CAUGHT $name: $(grep -m1 -E '^(ERROR|FAIL)' $out/$name/sim.log)"
    fi
}

mutant alternate_code_rule vpkt_enc_8b10b.v "x == 5'd17 || x == 5'd18" "x == 5'd17 || x == 5'd19"
mutant disparity_not_carried vpkt_egress_tx.v "else if (lane_phase == 3'd1) begin" "else if (lane_phase == 3'd1) begin disparity[l] <= disparity[l]; end else if (1'b0) begin"
mutant terminate_one_lane_late vpkt_egress_tx.v "span\[3:0\] == LANE;" "span[3:0] == LANE + 4'd1;"
mutant sync_one_column_off vpkt_egress_tx.v "LOAD_AHEAD = 32'd28" "LOAD_AHEAD = 32'd27"
mutant start_compare_unsigned vpkt_egress_tx.v "start_late    <= start_offset\[31\];" "start_late    <= armed_start < column;"
mutant queue_kept_on_core_reset vpkt_egress_tx.v "end else if (!fifo_up) begin$" "end else if (1'b0) begin"
mutant take_without_room vpkt_egress_tx.v "fifo_up \&\& queue_next != 3'd4;" "fifo_up;"

exit $status

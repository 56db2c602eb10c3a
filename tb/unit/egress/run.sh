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
# Each line: name, file, sed script, and optionally |expect= with the error that must
# catch it. The copies run side by side.
rm -f $out/mutants.txt
while IFS='|' read -r name file script; do
    [ -n "$name" ] || continue
    expect=""
    case "$script" in
        *'|expect='*) expect=${script#*|expect=}; script=${script%%|expect=*} ;;
    esac
    echo "$name" >> $out/mutants.txt
    rm -rf $out/$name
    mkdir -p $out/$name
    printf '%s' "$expect" > $out/$name/expect
    cp rtl/cdc/*.v rtl/egress/*.v $out/$name/
    sed -i "$script" $out/$name/$file
    if cmp -s $out/$name/$file $(ls rtl/*/$file); then
        echo "NOT APPLIED" > $out/$name/sim.log
        continue
    fi
    (iverilog -g2012 -o $out/$name/sim -s tb_egress_tx $out/$name/*.v tb/unit/egress/tb_egress_tx.sv &&
        vvp -n $out/$name/sim > $out/$name/sim.log 2>&1) &
done <<'LIST'
alternate_code_rule|vpkt_enc_8b10b.v|s/x == 5'd17 || x == 5'd18/x == 5'd17 || x == 5'd19/
disparity_not_carried|vpkt_egress_tx.v|s/else if (lane_phase == 3'd1) begin/else if (lane_phase == 3'd1) begin disparity[l] <= disparity[l]; end else if (1'b0) begin/
terminate_one_lane_late|vpkt_egress_tx.v|s/span\[3:0\] == LANE;/span[3:0] == LANE + 4'd1;/
sync_one_column_off|vpkt_egress_tx.v|s/LOAD_AHEAD = 32'd28/LOAD_AHEAD = 32'd27/
start_compare_unsigned|vpkt_egress_tx.v|s/start_late    <= start_offset\[31\];/start_late    <= armed_start < column;/
queue_kept_on_core_reset|vpkt_egress_tx.v|s/end else if (!fifo_up) begin$/end else if (1'b0) begin/
take_without_room|vpkt_egress_tx.v|s/fifo_up \&\& queue_next != 3'd4;/fifo_up;/
packet_counted_when_chosen|vpkt_egress_tx.v|s/sent_delay\[SENT_DELAY-1\], arm_pending/send \&\& last_column, arm_pending/
packet_counted_an_edge_early|vpkt_egress_tx.v|s/SENT_DELAY = 7/SENT_DELAY = 6/
packet_counted_an_edge_late|vpkt_egress_tx.v|s/SENT_DELAY = 7/SENT_DELAY = 8/
refused_write_counted|vpkt_egress_tx.v|s/\.wr_item(eg_valid \&\& !fifo_full \&\& eg_data\[69\])/.wr_item(eg_valid \&\& eg_data[69])/
loss_taken_unsettled|cdc_item_count.v|s/SETTLE    = 8 /SETTLE    = 2 /
lost_never_moved|cdc_item_count.v|s/wr_lost <= move ? open/wr_lost <= 1'b0 ? open/
open_kept_after_move|cdc_item_count.v|s/open    <= (move ? {OPEN_BITS{1'b0}} : open)/open    <= open/
ticks_adjacent|vpkt_egress_tx.v|s/tick  <= (phase == 3'd4)/tick  <= (phase == 3'd0)/|expect=column ticks in consecutive cycles
LIST
wait

while read -r name; do
    log=$out/$name/sim.log
    if grep -q '^NOT APPLIED' $log; then
        echo "FAIL $name: edit did not apply"; status=1
    elif grep -q '^PASS' $log; then
        echo "FAIL $name: broken copy passed"; status=1
    elif [ -s $out/$name/expect ] && ! grep -qF "$(cat $out/$name/expect)" $log; then
        echo "FAIL $name: not caught by \"$(cat $out/$name/expect)\""; status=1
    else
        echo "CAUGHT $name: $(grep -m1 -E '^(ERROR|FAIL)' $log)"
    fi
done < $out/mutants.txt

exit $status

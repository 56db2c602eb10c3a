#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
ref=${1:-HEAD}
cycles=${2:-1000000}
[ $# -ge 2 ] && shift 2 || shift $#
seeds=${*:-1}
out=${EGRESS_EQUIV_OUT:-build/egress/equiv}
mkdir -p $out/ref
status=0

# REFERENCE
if ! git cat-file -e $ref:rtl/egress/vpkt_egress_tx.v || ! git cat-file -e $ref:rtl/egress/vpkt_enc_8b10b.v; then
    echo "FAIL equivalence: no transmitter at $ref"
    exit 1
fi
git show $ref:rtl/egress/vpkt_egress_tx.v | sed 's/\bvpkt_egress_tx\b/vpkt_egress_tx_ref/; s/\bvpkt_enc_8b10b\b/vpkt_enc_8b10b_ref/' > $out/ref/ref_egress_tx.v
git show $ref:rtl/egress/vpkt_enc_8b10b.v | sed 's/\bvpkt_enc_8b10b\b/vpkt_enc_8b10b_ref/' > $out/ref/ref_enc_8b10b.v

compare() {
    name=$1; dir=$2; run_cycles=$3; run_seed=$4
    iverilog -g2012 -o $out/$name.sim -s tb_egress_equiv rtl/cdc/*.v $dir/*.v $out/ref/*.v tb/unit/egress/tb_egress_equiv.sv
    vvp -n $out/$name.sim +cycles=$run_cycles +seed=$run_seed > $out/$name.log 2>&1 || true
}

for seed in $seeds; do
    compare seed$seed rtl/egress $cycles $seed
    if grep -q '^PASS' $out/seed$seed.log; then
        grep '^equivalence' $out/seed$seed.log
        grep '^PASS' $out/seed$seed.log
    else
        grep -E '^(equivalence|ERROR|FAIL)' $out/seed$seed.log | head -8
        echo "FAIL equivalence seed $seed"
        status=1
    fi
done

# BROKEN COPIES
broken() {
    name=$1; file=$2; from=$3; to=$4
    mkdir -p $out/$name
    cp rtl/egress/*.v $out/$name/
    sed -i "s/$from/$to/" $out/$name/$file
    if cmp -s $out/$name/$file rtl/egress/$file; then
        echo "FAIL $name: edit did not apply"; status=1; return
    fi
    compare $name $out/$name 200000 1
    if grep -q '^PASS' $out/$name.log; then
        echo "FAIL $name: broken copy passed"; status=1
    else
        echo "CAUGHT $name: $(grep -m1 -E '^(ERROR|FAIL)' $out/$name.log)"
    fi
}

broken sync_one_column_off vpkt_egress_tx.v "LOAD_AHEAD = 32'd28" "LOAD_AHEAD = 32'd27"
broken pop_shift_wrong vpkt_egress_tx.v "word_pop1 == 2'd2)" "word_pop1 == 2'd3)"
broken idle_a_ignores_load vpkt_egress_tx.v "(load ? sync_value\[3:0\] == LOAD_AHEAD\[3:0\] : column\[3:0\] == 4'd0)" "(column[3:0] == 4'd0)"
broken disparity_choice_inverted vpkt_enc_8b10b.v "(positive ^ six_unbalanced_q)" "(positive ~^ six_unbalanced_q)"

exit $status

#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
src=${1:-rtl/cdc}
out=${CDC_UNIT_OUT:-build/egress/cdc}/block_check/$(echo $src | tr / _)
mkdir -p $out

# NETLIST
yosys -q -p "read_verilog -DSYNTHESIS $src/cdc_fifo.v $src/cdc_bit_sync.v $src/cdc_reset_sync.v; chparam -set WIDTH 72 -set ADDR_BITS 10 cdc_fifo; synth_ecp5 -top cdc_fifo -nowidelut; rename cdc_fifo cdc_fifo_netlist; write_verilog -noattr $out/netlist.v"
grep -q "DP16KD" $out/netlist.v

# The DP16KD in Yosys's cell library is an empty box, so the model here stands in for it
cells=$(yosys-config --datdir)/ecp5
sed -e '/^module DP16KD/,/^endmodule/d' -e '/^(\* blackbox \*)$/d' $cells/cells_sim.v > $out/cells_sim.v

for clocks in "4000 3333" "3333 9000"; do
    set -- $clocks
    iverilog -g2012 -I$cells -DNO_INCLUDES -o $out/sim_$1_$2 -s tb_fifo_block \
        -Ptb_fifo_block.WR_HALF=$1 -Ptb_fifo_block.RD_HALF=$2 \
        tb/unit/cdc/tb_fifo_block.sv $out/netlist.v $src/cdc_fifo.v $src/cdc_bit_sync.v $src/cdc_reset_sync.v \
        tb/unit/cdc/sim_dp16kd.v $out/cells_sim.v
    vvp -n $out/sim_$1_$2 > $out/sim_$1_$2.log
    if ! grep -q "^PASS" $out/sim_$1_$2.log; then
        grep -E "^(ERROR|FAIL)" $out/sim_$1_$2.log | head -5
        exit 1
    fi
    grep "^PASS" $out/sim_$1_$2.log
done

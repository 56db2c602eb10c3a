#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${CORE_UNIT_OUT:-build/core/unit}/store
mkdir -p $out

# The store as synthesized, with its block RAMs instantiated, against its RTL
yosys -q -p "read_verilog -DSYNTHESIS rtl/core/vpkt_store_partition.v rtl/core/vpkt_store_block.v; synth_ecp5 -top vpkt_store_partition -nowidelut; rename vpkt_store_partition vpkt_store_partition_netlist; write_verilog -noattr $out/netlist.v"

# Yosys's own DP16KD is an empty box, so the block model here stands in for it
cells=$(yosys-config --datdir)/ecp5
sed -e '/^module DP16KD/,/^endmodule/d' -e '/^(\* blackbox \*)$/d' $cells/cells_sim.v > $out/cells_sim.v
iverilog -g2012 -I$cells -DNO_INCLUDES -o $out/tb_store.vvp -s tb_store tb/unit/core/tb_store.sv $out/netlist.v \
    rtl/core/vpkt_store_partition.v rtl/core/vpkt_store_block.v tb/unit/core/sim_dp16kd.v $out/cells_sim.v
vvp -n $out/tb_store.vvp | tee $out/store.log
grep -q "^PASS" $out/store.log

# The builder's table block the same way
yosys -q -p "read_verilog -DSYNTHESIS rtl/core/vpkt_table_block.v; synth_ecp5 -top vpkt_table_block -nowidelut; rename vpkt_table_block vpkt_table_block_netlist; write_verilog -noattr $out/table_netlist.v"
iverilog -g2012 -I$cells -DNO_INCLUDES -o $out/tb_table.vvp -s tb_table tb/unit/core/tb_table.sv $out/table_netlist.v \
    rtl/core/vpkt_table_block.v tb/unit/core/sim_dp16kd.v $out/cells_sim.v
vvp -n $out/tb_table.vvp | tee $out/table.log
grep -q "^PASS" $out/table.log

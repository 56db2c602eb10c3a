#!/bin/sh
# Synthesize TOP from FILE... into JSON for the LFE5U-85F, as the whole device and
# the out-of-context runs both do: usage scripts/synth.sh TOP JSON LOG STAT FILE...
#
# synth_ecp5 turns a register whose D input is constant under some condition into
# a register with a synchronous reset on its LSR pin, also where the RTL has no
# reset, and each such condition is a LUT of its own. nextpnr keeps one clock, LSR
# and clock enable to a tile, so a register with a reset net of its own needs a tile
# of its own and the placer takes it wherever one is free: in run 24 the registers
# of sets of one or two were 8.6 tiles from their D input's driver on average
# against 3.8 for the rest, and two card 3 decoder registers with such a reset were
# placed 56 and 78 columns from their lane. In the card receivers (rtl/ingress), the
# synchronous resets are therefore kept in the logic: dfflegalize is run on their
# registers before synth_ecp5's own, without the synchronous-reset cells, so the
# reset goes into the D input's LUT.
#
# That rule keeps a reset only where its source file says so, and synthesis also
# makes registers without one (three decoder registers per card in run 33, placed up
# to 95 columns from their lane). So every register whose control set has four
# members or fewer (CTRL_SET_LIMIT) also has its enable and synchronous reset folded
# into its D input, as listed by scripts/ctrl_sets.py from the registers at the
# map_ffs label. Registers on a kept wire, which are synchronizer stages and reset
# copies, keep their pins.
set -e
if [ $# -lt 5 ]; then
    echo "usage: $0 TOP JSON LOG STAT FILE..." >&2
    exit 1
fi
top=$1 json=$2 log=$3 stat=$4
shift 4
# CHPARAM, when set, is given to chparam on TOP (the netlist smoke test's training
# lengths).
chparam=
[ -n "$CHPARAM" ] && chparam="chparam $CHPARAM $top"
work=$(dirname $json)/ctrl_sets
mkdir -p $work
cat > $work/synth.ys <<EOF
read_verilog -DSYNTHESIS -DVPKT_KEEP_GATES $*
$chparam
synth_ecp5 -top $top -nowidelut -run begin:map_ffs
select -set card_sync_reset t:\$_SDFF_* t:\$_SDFFE_* t:\$_SDFFCE_* %u %u a:src=*rtl/ingress/* %i
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r @card_sync_reset
design -save whole
delete t:* t:\$_*DFF* t:\$_DLATCH* t:\$_SR_* %u %u %d
select *
write_json -selected $work/flops.json
select -clear
design -load whole
! python3 scripts/ctrl_sets.py $work/flops.json $work/folded.sel ${CTRL_SET_LIMIT:-4}
select -read $work/folded.sel
select -set folded %
select -clear
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r @folded
synth_ecp5 -top $top -nowidelut -run map_ffs: -json $json
tee -q -o $stat stat
EOF
yosys -q -l $log -s $work/synth.ys

#!/bin/bash
# The PLL phase check on a routed and packed seed, and on a copy of its image with
# card 1's DPHASE_SOURCE cleared, which must fail.
set -u
seed_dir=$1
python3 scripts/pll_phase_check.py --bit $seed_dir/vpkt.bit --routed $seed_dir/routed.json.gz || exit 1

work=$(mktemp -d)
trap 'rm -rf $work' EXIT
python3 - $seed_dir/vpkt.config $work/broken.config <<'PY' || exit 1
import sys
text = open(sys.argv[1]).read()
group = text.find(".tile_group MIB_R4C0:PLL0_UL")
setting = text.find("enum: DPHASE_SOURCE ENABLED", group)
if group < 0 or setting < 0:
    sys.exit("test_pll_phase: no DPHASE_SOURCE ENABLED in the upper left PLL of the text image")
open(sys.argv[2], "w").write(text[:setting] + "enum: DPHASE_SOURCE DISABLED" + text[setting + 27:])
PY
ecppack --compress $work/broken.config $work/broken.bit || exit 1
if python3 scripts/pll_phase_check.py --bit $work/broken.bit --routed $seed_dir/routed.json.gz > $work/broken.txt 2>&1; then
    echo "test_pll_phase: the image with card 1's DPHASE_SOURCE cleared passed"
    exit 1
fi
grep -q "card1_io.* has DPHASE_SOURCE DISABLED, ENABLED expected" $work/broken.txt \
    || { cat $work/broken.txt; echo "test_pll_phase: the broken image failed for another reason"; exit 1; }
echo "test_pll_phase: image with card 1's DPHASE_SOURCE cleared: fail as expected"

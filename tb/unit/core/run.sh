#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${CORE_UNIT_OUT:-build/core/unit}

verilator --lint-only -Wall --top-module vpkt_core rtl/core/*.v
python3 tb/unit/core/core_test.py --out "$out" "$@"
CORE_UNIT_OUT=$out sh tb/unit/core/store_check.sh

# Faults the reference never sees must fail the check: a bit flipped in the card
# words, a CRC error flag on a good line, and the wrong bank offered after a core reset
python3 tb/unit/core/core_test.py --out "$out" --inject payload basic
python3 tb/unit/core/core_test.py --out "$out" --inject crc line_errors
python3 tb/unit/core/core_test.py --out "$out" --inject bank resets

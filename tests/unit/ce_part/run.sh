#!/bin/sh
# Usage: tests/unit/ce_part/run.sh [seed]   (PKG for another copy of ce_pkg.sv, KALMAN_ARRAY for a stand-in)
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/ce_part}
package=${PKG:-$root/rtl/ce_pkg.sv}
seed=${1:-1}

python3 "$root/tests/unit/ce_part/gen_case.py" "$build/case" --seed "$seed" --package "$package"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ce_part --Mdir "$build/obj" \
  -y "$root/rtl" -y "$root/rtl/models" \
  "$package" ${KALMAN_ARRAY:+"$KALMAN_ARRAY"} \
  "$root/tests/unit/ce_part/tb_ce_part.sv" > "$build/verilate.log"

"$build/obj/Vtb_ce_part" +case="$build/case"

#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/checks/selftest}
cases=tests/cases
mkdir -p "$build"
unexpected=0

# Each check runs on its bad input and must exit non-zero with the failure named in its output.
expect_fail() {
  name=$1
  pattern=$2
  shift 2
  log=$build/$name.log
  "$@" > "$log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q -e "$pattern" "$log"; then
    printf '%-20s fails as expected: %s\n' "$name" "$(grep -m 1 -e "$pattern" "$log")"
  else
    printf '%-20s UNEXPECTED: exit %d, no "%s" in %s\n' "$name" "$code" "$pattern" "$log"
    unexpected=$((unexpected + 1))
  fi
}

# The hand-written stitched netlist stands in for the real one until the chains exist, so
# its good copy must pass as well.
expect_pass() {
  name=$1
  shift
  log=$build/$name.log
  if "$@" > "$log" 2>&1; then
    printf '%-20s passes as expected\n' "$name"
  else
    printf '%-20s UNEXPECTED: exit %d, see %s\n' "$name" $? "$log"
    unexpected=$((unexpected + 1))
  fi
}

# LAYOUT TARGETS
expect_fail vt_share "VT SHARE FAIL: SLVT is" \
  tclsh scripts/check_vt_share.tcl $cases/vt_share/slvt_heavy.def

expect_fail utilization "UTILIZATION FAIL: .*over 62%" \
  env LAYOUT_DEF=$cases/utilization/crowded_part.def \
  openroad -exit -no_splash -threads 4 scripts/check_utilization.tcl

expect_fail channels "CHANNELS FAIL: u_part0 to u_part2" \
  env LAYOUT_DEF=$cases/utilization/wide_channel_top.def LAYOUT_LEFS=$cases/utilization/stand_in_part.lef \
  openroad -exit -no_splash -threads 4 scripts/check_utilization.tcl

expect_fail ir_sum "IR SUM FAIL: VDD" \
  scripts/check_ir_sum.py $cases/ir_sum/ce_part.json $cases/ir_sum/ce_top.json

expect_fail ir_spread "IR SPREAD FAIL: .* holds no instance of ce_part" \
  scripts/ir_spread.py --layout $cases/ir_spread/unread.def \
  --lefs ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef $cases/ir_spread/stand_in_part.lef \
  --instances $cases/ir_spread/no_partition.tsv --part-report $cases/ir_spread/ce_part.json --out $build/ir_spread

expect_fail cell_classes "CELL CLASSES FAIL: 1 unclassified" \
  scripts/cell_classes.py $cases/cell_classes/unknown_cell.def

# A view written before its source database was saved again, as a crashed session leaves it
mkdir -p $build/views
cp $cases/views/ce_part_fast.lib $cases/views/ce_part.lef $build/views/
echo "stand-in for a partition database" > $build/views/6_final.odb
touch -d '2026-01-01 00:00' $build/views/ce_part_fast.lib
expect_fail stale_views "VIEWS FAIL: fast: .*ce_part_fast.lib is older than" \
  scripts/check_views.sh $build/views 6_final fast

expect_fail barred_cells "BARRED CELLS FAIL: .*1 INVxp33_ASAP7_75t_R" \
  scripts/check_barred.py --barred '*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*' $cases/barred_cells/sized_down.def

# CLOCKS AND FLAT TIMING
expect_fail clock_checks "skew .* over 120.0 ps" \
  env CHECK_LEVEL=ce_part PART_NETLIST=$cases/clock_checks/ce_part.v PART_SPEF=$cases/clock_checks/ce_part.spef \
  CHECK_SDC_DIR=$cases/clock_checks sta -no_splash -threads 4 -exit scripts/clock_checks.tcl

# In shift mode an SRAM clock pin that scan_en stops counts as stopped only behind a clock gate:
# the case's gated SRAM is counted apart, and its SRAM behind a plain AND gate must fail
expect_fail clock_gated_sram "shift: 1 sinks have no clock arrival, such as u_ungated_ram/clk" \
  env CHECK_LEVEL=ce_part PART_NETLIST=$cases/clock_gated_sram/ce_part.v PART_SPEF=$cases/clock_gated_sram/ce_part.spef \
  CHECK_SDC_DIR=$cases/clock_gated_sram sta -no_splash -threads 4 -exit scripts/clock_checks.tcl

expect_fail flat_timing "setup slack -" \
  env CHECK_LEVEL=ce_top PART_NETLIST=$cases/flat_timing/ce_part.v TOP_NETLIST=$cases/flat_timing/ce_top.v \
  PART_SPEF=$cases/flat_timing/ce_part.spef TOP_SPEF=$cases/flat_timing/ce_top.spef \
  CHECK_SDC_DIR=$cases/flat_timing CHECK_REPORTS=$build/flat_timing \
  sta -no_splash -threads 4 -exit scripts/flat_timing.tcl

expect_fail clock_layers "CLOCK LAYERS FAIL: 2 trunk nets" \
  env LAYOUT_DEF=$cases/clock_layers/trunk_on_m3.def CLOCK_TRUNK_LAYERS="M5 M6" CLOCK_PIN_REACH=0.5 \
  openroad -exit -no_splash -threads 4 scripts/clock_layers.tcl

# KIT GRADE
expect_fail kit_transition "max_clock_transition 45 ps would loosen the kit's 40 ps" \
  python3 scripts/derive_grade.py --kit $cases/kit_grade/loose_kit --out $build/kit_grade

expect_fail kit_trunk_layers "top clock trunk M5..M7 would loosen the kit's clock layers" \
  python3 scripts/derive_grade.py --kit $cases/kit_grade/loose_kit --out $build/kit_grade

# SIMULATION
expect_fail fourstate "s_axis_tready unknown" \
  env FOURSTATE_DIR=$build/fourstate tools/fourstate.sh rtl $cases/fourstate/reset_tree.sv

expect_fail scan_shift "SCAN SHIFT FAIL" \
  scripts/scan_shift_sim.py $cases/scan_shift/bad.v --chains $cases/scan_shift/bad_chains.txt \
  --top scan_broken --build $build/scan_shift

expect_pass scan_shift_good \
  scripts/scan_shift_sim.py $cases/scan_shift/good.v --chains $cases/scan_shift/chains.txt \
  --top scan_tiny --build $build/scan_shift_good

if [ $unexpected -gt 0 ]; then
  echo "CHECK SELFTEST FAIL: $unexpected checks did not fail as expected"
  exit 1
fi
echo "CHECK SELFTEST PASS"

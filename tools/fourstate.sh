#!/bin/sh
set -u
cd "$(dirname "$0")/.."

view=${1:-rtl}
[ $# -gt 0 ] && shift
build=${FOURSTATE_DIR:-build/checks/fourstate}/$view
case_path=${FOURSTATE_CASE:-tests/cases/short/}
mkdir -p "$build"
files=$build/files.f
options="--top fourstate_tb --seed 1 --threads 4 --build-threads 4"

fail() {
  echo "fourstate $view: FAIL ($1)"
  exit 1
}

# FILE LIST
# On RTL, a file named on the command line stands in for the RTL file of the same name.
case $view in
  rtl)
    echo rtl/ce_pkg.sv > "$files"
    for file in $(ls rtl/*.sv rtl/models/*.sv | grep -v '^rtl/ce_pkg.sv$'); do
      for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
          file=$replacement
        fi
      done
      echo "$file" >> "$files"
    done
    ;;
  netlist)
    top=${TOP_NETLIST:-build/synth/ce_top/synth.v}
    part=${PART_NETLIST:-build/synth/ce_part/synth.v}
    for file in "$top" "$part"; do
      [ -s "$file" ] || fail "no netlist $file"
    done
    scripts/cell_models.sh "$build/cells" || fail "cell models"
    printf '%s\n' "$top" "$part" "$build"/cells/cells_*.v rtl/ce_pkg.sv \
      rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv > "$files"
    options="$options -nospecify"
    [ "${FOURSTATE_STITCHED:-0}" = 1 ] && options="$options +stitched"
    ;;
  *)
    echo "usage: tools/fourstate.sh [rtl [FILE ...] | netlist]" >&2
    exit 2
    ;;
esac
echo tests/fourstate/fourstate_tb.sv >> "$files"
for file in $(cat "$files"); do
  [ -s "$file" ] || fail "missing $file"
done

# RUN
log=$build/sim.log
timeout 1800 poppy sim -f "$files" $options +case="$case_path" > "$log" 2>&1
code=$?
grep "^FOURSTATE" "$log" | head -n 25
if [ $code -eq 124 ]; then
  fail "time-out, see $log"
fi
if [ $code -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$log"; then
  grep -m 5 -e "^ERROR" -e "error:" "$log"
  fail "exit $code, see $log"
fi
echo "fourstate $view: PASS"

#!/bin/sh
set -e
if [ $# -lt 2 ]; then
  echo "usage: check_floorplan.sh CONFIG DEF [LEF ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
config=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# The flow's own make expands the settings, grade included
names="DESIGN_NAME CORE_UTIL_TARGET MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_CHANNEL
  GRID_SRAM_PATTERN PIN_LAYER PIN_SIDES MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER GRADE_LEAF_LAYERS
  SCAN_SKIP_PATTERN DIE_ASPECT MIN_SPINE MAX_CHANNEL CENTRE_CHANNEL PART_ORIENTATIONS"
targets=""
for name in $names; do
  targets="$targets print-$name"
done
CHECK_SETTINGS=$(cd "$root" && make --no-print-directory -s -f "$flow_home/Makefile" \
  DESIGN_CONFIG="$config" $targets)

export CHECK_SETTINGS CHECK_ROOT="$root" CHECK_DEF="$2"
shift 2
export CHECK_LEFS="$*"
exec openroad -exit -no_splash -no_init "$root/scripts/check_floorplan.tcl"

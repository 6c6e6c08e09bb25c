#!/bin/sh
set -eu
if [ $# -ne 1 ]; then
  echo "usage: cell_models.sh DIR" >&2
  exit 2
fi

# The platform ships RVT models only. Every flavour gets a renamed copy, and the
# primitives are guarded in the kit's files, so the copies can be read together.
# Flop and latch outputs get 10 ps, because the models have no delays otherwise and a flop
# one clock buffer deeper than its neighbour would take the neighbour's new value.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$1"
for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' "$file"
  done > "$1/cells_$vt.v"
done

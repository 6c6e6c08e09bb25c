#!/bin/sh
# Fail unless a partition view session left its files, each newer than the database it was
# written from. The flow's session target always exits 0, so a crashed session would
# otherwise leave the top to read the views of an earlier layout.
# usage: check_views.sh RESULTS_DIR SOURCE_STAGE CORNER
set -u
results=$1
source=$results/$2.odb
corner=$3
files="$results/ce_part_$corner.lib $results/ce_part.lef"
# A routed partition also gives its mean clock insertion
[ -f "$results/$2.spef" ] && files="$files $results/ce_part_$corner.insertion"
if [ ! -s "$source" ]; then
  echo "VIEWS FAIL: $corner: source database $source is missing"
  exit 1
fi
for file in $files; do
  if [ ! -s "$file" ]; then
    echo "VIEWS FAIL: $corner: $file is missing or empty"
    exit 1
  fi
  if [ ! "$file" -nt "$source" ]; then
    echo "VIEWS FAIL: $corner: $file is older than $source"
    exit 1
  fi
done
echo "views $corner: $(echo $files | wc -w) files written from $2"

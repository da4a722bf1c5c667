#!/bin/bash
# Boundary paths of the top, view-based against flat
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: scripts/boundary_compare.sh BUILD CORNER MODE   (CORNER ss, tt or ff; MODE func or shift)"
  exit 2
fi
export BUILD=$1 CORNER=$2 MODE=$3
export OUT_DIR=${OUT_DIR:-$BUILD/hussar_aar/boundary_${MODE}_$CORNER}
threads=${THREADS:-2}
mkdir -p "$OUT_DIR" || exit 1
rm -f "$OUT_DIR"/*.tsv "$OUT_DIR"/boundary_compare.txt
echo "boundary_compare: $BUILD, $MODE at $CORNER, into $OUT_DIR"

# Run the sessions in turn, each with this corner alone
# The inputs are checked first. Flat timing picks the endpoints, the top with
# its partition views times the same paths, the partition alone splits the
# views' arcs, and the last step joins them.
for step in inputs flat view partition table; do
  log=$OUT_DIR/$step.log
  STEP=$step timeout 1h sta -no_init -no_splash -threads "$threads" -exit scripts/boundary_compare.tcl >"$log" 2>&1
  status=$?
  if [ "$step" = table ]; then
    grep -v -E '^(Warning|boundary_compare: table)' "$log"
  else
    grep -E '^boundary_compare:' "$log"
  fi
  if [ $status -ne 0 ] || grep -q "^boundary_compare: .*FAIL" "$log"; then
    echo "boundary_compare: step $step FAILED (exit $status), see $log"
    exit 1
  fi
  if [ "$step" != inputs ] && [ "$step" != table ] && [ ! -s "$OUT_DIR/$step.tsv" ]; then
    echo "boundary_compare: step $step wrote no rows, see $log"
    exit 1
  fi
done
if [ ! -s "$OUT_DIR/boundary_compare.txt" ]; then
  echo "boundary_compare: no table written"
  exit 1
fi
echo "boundary_compare: table in $OUT_DIR/boundary_compare.txt"

#!/bin/bash
# Flat timing of hussar_aar and its four partitions
set -uo pipefail
cd "$(dirname "$0")/.."

export OUT_DIR=${OUT_DIR:-build/hussar_aar}
mkdir -p "$OUT_DIR"
table=$OUT_DIR/flat_timing.txt
rm -f "$table"
sessions=("func ss" "shift ss" "func ff" "shift ff")
echo "flat_timing: ${#sessions[@]} sta sessions, one corner each, into $OUT_DIR"
echo "flat_timing: negative slack is recorded, not failed; only a session that cannot run fails"

# Run one mode at one corner
run_session() {
  local mode=$1
  local corner=$2
  local log=$OUT_DIR/flat_timing_${mode}_${corner}.log
  rm -f "$OUT_DIR/flat_timing_${mode}_${corner}.rows"
  MODE=$mode CORNER=$corner timeout 1h sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1 \
    | tee "$log" | grep --line-buffered -E '^flat_timing:'
  return "${PIPESTATUS[0]}"
}

# Start the sessions side by side
start=$SECONDS
pids=()
for session in "${sessions[@]}"; do
  run_session $session &
  pids+=($!)
done

# Collect them
failed=0
for index in "${!sessions[@]}"; do
  read -r mode corner <<<"${sessions[$index]}"
  rows=$OUT_DIR/flat_timing_${mode}_${corner}.rows
  if ! wait "${pids[$index]}"; then
    echo "flat_timing: $mode at $corner FAILED, see $OUT_DIR/flat_timing_${mode}_${corner}.log"
    failed=$((failed + 1))
  elif [ ! -s "$rows" ]; then
    echo "flat_timing: $mode at $corner wrote no figures"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "flat_timing: $failed of ${#sessions[@]} sessions could not run, no table written"
  exit 1
fi

# Write the summary table
{
  echo "Flat timing of hussar_aar with aar_partition as u_partition_0 to u_partition_3"
  echo
  echo "top netlist        ${TOP_NETLIST:-build/hussar_aar/6_final.v}"
  echo "partition netlist  ${PARTITION_NETLIST:-build/aar_partition/6_final.v}"
  if [ "${PARASITICS:-spef}" = none ]; then
    echo "parasitics         none"
  else
    echo "top SPEF           ${TOP_SPEF:-build/hussar_aar/6_final.spef}"
    echo "partition SPEF     ${PARTITION_SPEF:-build/aar_partition/6_final.spef}, read for each instance"
  fi
  echo "clocks             ${CLOCKS:-propagated}"
  for session in "${sessions[@]}"; do
    read -r mode corner <<<"$session"
    echo "$mode $corner: $(head -1 "$OUT_DIR/flat_timing_${mode}_${corner}.rows" | sed 's/^# //')"
  done
  echo
  echo "Slack and TNS in ps. The crossing columns give the worst path through a pin of any partition."
  echo
  {
    printf 'mode\tcorner\tcheck\tworst slack\tTNS\tviolating endpoints\tcrossing slack\tworst crossing path\n'
    for session in "${sessions[@]}"; do
      read -r mode corner <<<"$session"
      grep -v '^#' "$OUT_DIR/flat_timing_${mode}_${corner}.rows"
    done
  } | column -t -s $'\t'
} >"$table"
cat "$table"
echo "flat_timing: wrote $table in $((SECONDS - start)) s"

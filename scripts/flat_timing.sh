#!/bin/bash
# Flat timing of hussar_aar and its four partitions
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build}
export BUILD_DIR=$build
export OUT_DIR=${OUT_DIR:-$build/hussar_aar}
export PATH_COUNT=${PATH_COUNT:-20}
parallel=${JOBS:-3}
if [ ! -d "$build" ]; then
  echo "flat_timing: FAIL no build folder $build"
  exit 1
fi
if ! [[ "$parallel" =~ ^[1-9][0-9]*$ ]]; then
  echo "flat_timing: FAIL JOBS must be a positive number, not $parallel"
  exit 1
fi
mkdir -p "$OUT_DIR"
table=$OUT_DIR/flat_timing.txt
rm -f "$table"
sessions=("func ss" "shift ss" "capture ss" "func ff" "shift ff" "capture ff")
echo "flat_timing: ${#sessions[@]} sta sessions on $build, one corner each, $parallel at a time, into $OUT_DIR"
echo "flat_timing: negative slack is recorded, not failed; a session that cannot run or a missing report section fails"
echo "flat_timing: a reset port's path through a clear arc that is not found or misses its bound fails"

# Run one mode at one corner
run_session() {
  local base=$OUT_DIR/flat_timing_$1_$2
  rm -f "$base.rows" "$base.rpt" "$base.status"
  MODE=$1 CORNER=$2 timeout 1h sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1 \
    | tee "$base.log" | grep --line-buffered -E '^flat_timing:'
  echo "${PIPESTATUS[0]}" >"$base.status"
}

# Start the sessions, a few at a time
start=$SECONDS
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_session $session &
done
wait

# Count the lines under each heading of a report
section_sizes() {
  awk '/^== / { title = substr($0, 4); size[title] = 0; next }
       title != "" && NF { size[title]++ }
       END { for (title in size) print title "\t" size[title] }' "$1"
}

# Check each session's exit, figures and report sections
failed=0
for session in "${sessions[@]}"; do
  read -r mode corner <<<"$session"
  base=$OUT_DIR/flat_timing_${mode}_${corner}
  status=$(cat "$base.status" 2>/dev/null || echo none)
  if [ "$status" != 0 ]; then
    echo "flat_timing: $mode at $corner FAILED (exit $status), see $base.log"
    failed=$((failed + 1))
    continue
  fi
  checks="setup hold"
  [ "$corner" = ff ] && checks=hold
  rows=(unclocked unconstrained elapsed)
  sections=()
  if [ "$mode" != capture ]; then
    # The reset ports are asynchronous in func and shift
    rows+=("reset	rst_n -> frag_ready" "reset	rst_n -> m_axis_tvalid" "reset	ring_rst_n -> ring_out_valid"
      "clear arcs	setup" "clear arcs	hold")
    sections+=("clear arcs: reset ports' paths in full" "clear arcs setup: worst endpoints"
      "clear arcs hold: worst endpoints")
  fi
  for check in $checks; do
    rows+=("timing	$check" "crossing	$check")
    sections+=("$check: worst endpoints" "$check: worst endpoints through partition pins"
      "$check: worst paths through partition pins in full")
    if [ "$mode" != func ]; then
      rows+=("enable	$check")
      sections+=("scan_en $check: worst SE pins" "scan_en $check: SE pins without a check"
        "scan_en $check: worst path in full")
    fi
  done
  sizes=$(section_sizes "$base.rpt" 2>/dev/null)
  missing=0
  for row in "${rows[@]}"; do
    if ! grep -q "^$row	" "$base.rows" 2>/dev/null; then
      echo "flat_timing: $mode at $corner has no figure '${row/	/ }' in $base.rows"
      missing=$((missing + 1))
    fi
  done
  for section in "${sections[@]}"; do
    size=$(awk -F'\t' -v title="$section" '$1 == title { print $2 }' <<<"$sizes")
    if [ -z "$size" ] || [ "$size" -eq 0 ]; then
      echo "flat_timing: $mode at $corner has no section '$section' in $base.rpt"
      missing=$((missing + 1))
    fi
  done
  if [ "$missing" -gt 0 ]; then
    failed=$((failed + 1))
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "flat_timing: $failed of ${#sessions[@]} sessions failed or are incomplete, no table written"
  exit 1
fi

# Read one figure of a session
figure() {
  awk -F'\t' -v key="$2" -v check="$3" -v field="$4" \
    '$1 == key && (check == "" || $2 == check) { print $field; exit }' "$OUT_DIR/flat_timing_$1.rows"
}

# Print one kind of row of every session as a table, mode and corner first
rows_table() {
  {
    printf "$1\n"
    for session in "${sessions[@]}"; do
      read -r mode corner <<<"$session"
      awk -F'\t' -v OFS='\t' -v mode="$mode" -v corner="$corner" -v key="$2" \
        '$1 == key { $1 = mode OFS corner; print }' "$OUT_DIR/flat_timing_${mode}_${corner}.rows"
    done
  } | column -t -s $'\t'
}

# Write the summary
first=${sessions[0]// /_}
{
  echo "Flat timing of hussar_aar with aar_partition as u_partition_0 to u_partition_3"
  echo
  for key in "top netlist" "partition netlist" "top SPEF" "partition SPEF" clocks annotation "leaf cells"; do
    value=$(figure "$first" "$key" "" 2)
    [ -n "$value" ] && printf '%-18s %s\n' "$key" "$value"
  done
  echo
  echo "Slack and TNS in ps. Setup is judged at SS, hold at SS and FF. The port budgets count from the mean"
  echo "clock arrival at the top's own registers, as in the top's sign-off."
  echo
  {
    printf 'mode\tcorner\tsetup WNS\tsetup TNS\tsetup violations\thold WNS\thold TNS\thold violations'
    printf '\tunclocked register pins\tunconstrained endpoints\tsession (s)\n'
    for session in "${sessions[@]}"; do
      read -r mode corner <<<"$session"
      name=${mode}_$corner
      setup="-	-	-"
      if [ "$corner" = ss ]; then
        setup="$(figure "$name" timing setup 3)	$(figure "$name" timing setup 4)	$(figure "$name" timing setup 5)"
      fi
      hold="$(figure "$name" timing hold 3)	$(figure "$name" timing hold 4)	$(figure "$name" timing hold 5)"
      printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$mode" "$corner" "$setup" "$hold" \
        "$(figure "$name" unclocked "" 2)" "$(figure "$name" unconstrained "" 2)" "$(figure "$name" elapsed "" 2)"
    done
  } | column -t -s $'\t'
  echo
  echo "Worst path through a pin of any partition"
  echo
  rows_table 'mode\tcorner\tcheck\tslack\tpath' crossing
  echo
  echo "scan_en from its port into the SE pin of every scan flop and clock gate, at the test clock's period"
  echo
  rows_table 'mode\tcorner\tcheck\tSE pins\ttimed\theld constant\twithout a check\tWNS\tTNS\tviolations\tworst SE pin' enable
  echo
  echo "Reset ports to the ports that their synchronizers gate, through the flop's clear arc, with the set and"
  echo "clear arcs turned on, in the modes in which the reset ports are asynchronous (max delay, in ps)"
  echo
  rows_table 'mode\tcorner\tpath\trequired\tarrival\tslack\tthrough' reset
  echo
  echo "Every constrained path through a set or clear arc, one for each endpoint"
  echo
  rows_table 'mode\tcorner\tcheck\tendpoints\tWNS\tviolations\tworst endpoint' "clear arcs"
} >"$table"

# Count the misses
misses=$(for session in "${sessions[@]}"; do cat "$OUT_DIR/flat_timing_${session// /_}.rows"; done | awk -F'\t' '
  $1 == "timing" && $3 < 0 { count++ }
  ($1 == "unclocked" || $1 == "unconstrained") && $2 > 0 { count++ }
  $1 == "enable" && ($5 > 0 || $6 > 0 || $9 > 0) { count++ }
  $1 == "reset" && $5 < 0 { count++ }
  $1 == "clear arcs" && $5 > 0 { count++ }
  END { print count + 0 }')
reset_misses=$(for session in "${sessions[@]}"; do cat "$OUT_DIR/flat_timing_${session// /_}.rows"; done | awk -F'\t' '
  ($1 == "reset" && $5 < 0) || ($1 == "clear arcs" && $5 > 0) { count++ }
  END { print count + 0 }')
echo >>"$table"
if [ "$misses" -eq 0 ]; then
  echo "Every check is met." >>"$table"
else
  echo "$misses checks miss: negative slack, unclocked registers, unconstrained endpoints, SE pins that scan_en does not reach, or paths through set and clear arcs." >>"$table"
fi
cat "$table"
echo "flat_timing: wrote $table in $((SECONDS - start)) s, $misses checks miss"
if [ "$reset_misses" -gt 0 ]; then
  echo "flat_timing: FAIL $reset_misses checks of paths through set and clear arcs miss"
  exit 1
fi

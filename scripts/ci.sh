#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Pass a sign-off run only on an accepted verdict
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# Expect a command to fail
fails() {
  if "$@"; then
    echo "ci: expected a failure from $*"
    return 1
  fi
  return 0
}

# Expect a command to fail with a given message
fails_with() {
  local pattern=$1
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  grep -v '^Warning' <<<"$output" | tail -5
  if [ "$status" -eq 0 ]; then
    echo "ci: expected a failure from $*"
    return 1
  fi
  if ! grep -qF -- "$pattern" <<<"$output"; then
    echo "ci: $* failed without the message '$pattern'"
    return 1
  fi
}

# Build the partition unit bench and run every test from zeros, ones and three random starts
partition_unit_bench() {
  local work=build/ci/aar_partition_tb
  mkdir -p "$work"
  if ! verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
    --top-module aar_partition_tb -Mdir "$work/obj" \
    -y rtl/partition -y rtl/common -y rtl/macro_models -y tb/cell_models \
    tb/unit/aar_partition_tb.sv >"$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    return 1
  fi
  local failed=0
  local runs=0
  for test in mixed gaps stall reset bist workload ties; do
    for initial in "0 1" "1 1" "2 1" "2 2" "2 3"; do
      read -r fill seed <<<"$initial"
      local log=$work/${test}_${fill}_${seed}.log
      runs=$((runs + 1))
      timeout 300 "$work/obj/Vaar_partition_tb" +test="$test" +verilator+rand+reset+"$fill" \
        +verilator+seed+"$seed" >"$log" 2>&1
      if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
        echo "ci: aar_partition_tb +test=$test from fill $fill seed $seed failed, see $log"
        failed=$((failed + 1))
      fi
    done
  done
  echo "ci: aar_partition_tb: $((runs - failed)) of $runs runs passed"
  [ "$failed" -eq 0 ]
}

# Compare a netlist with two output ports swapped, which must fail
swapped_netlist_fails() {
  local netlist=build/synth_check/aar_partition/default/1_synth.v
  local swapped=build/ci/aar_partition_swapped.v
  sed -e 's/\\scan_out\[2\] )/@2@/; s/\\scan_out\[3\] )/\\scan_out[2] )/; s/@2@/\\scan_out[3] )/' \
    "$netlist" >"$swapped"
  if cmp -s "$netlist" "$swapped"; then
    echo "ci: the swap changed nothing in $netlist"
    return 1
  fi
  fails scripts/synth_check.sh aar_partition "$swapped"
}

mkdir -p build/ci

# Synthesis of both levels in folders of their own, against the committed checksums
step partition-synth scripts/synth_check.sh aar_partition
step partition-synth-swapped swapped_netlist_fails
step top-synth-check scripts/synth_check.sh hussar_aar

# Reference model
step model python3 -m unittest discover -s tests/model

# Partition unit bench
step partition-unit partition_unit_bench

# Paths through set and clear arcs, on a small reset synchronizer: met with
# the arcs on, failed with them off and under a bound that the path misses
step clear-arcs sta -no_init -no_splash -exit tests/clear_arcs/check.tcl
step clear-arcs-off fails_with "FAIL no path from rst_n to frag_ready" \
  env CLEAR_ARCS=off sta -no_init -no_splash -exit tests/clear_arcs/check.tcl
step clear-arcs-tight fails_with "FAIL rst_n to frag_ready misses its bound" \
  env BOUND=550 sta -no_init -no_splash -exit tests/clear_arcs/check.tcl

# Check pass of the metal-only stage, on a small block of kit cells: changes
# that do not fit it stop before any edit, and one that fits is made. It
# fails with the check pass made an edit pass, and with a pin's expected net
# left unchecked.
eco_metal_mutant() {
  local mutant=build/ci/eco_metal/edits_$1.tcl
  mkdir -p build/ci/eco_metal
  sed "$2" flow/stages/eco_metal_edits.tcl > "$mutant"
  if cmp -s flow/stages/eco_metal_edits.tcl "$mutant"; then
    echo "ci: the mutant $1 is the script itself"
    return 1
  fi
  env EDITS="$mutant" openroad -exit -no_init tests/eco_metal/check.tcl
}
step eco-metal-check openroad -exit -no_init tests/eco_metal/check.tcl
step eco-metal-no-check fails_with "FAIL missing spare group: the check pass changed the block" \
  eco_metal_mutant no_check 's/^  set ::eco_checking 1$/  set ::eco_checking 0/'
step eco-metal-no-expect fails_with "FAIL missing net" \
  eco_metal_mutant no_expect 's/^  if {$on ne $net_name} {$/  if {0} {/'

# SRAM views for sign-off
step macro-views make macro-views

# Function checks at both levels
step partition-function signoff_step build/ci/partition_function.log \
  signoff/aar_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_partition_function
step top-function signoff_step build/ci/top_function.log \
  signoff/hussar_aar.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# Partition through global placement
step partition-place make place-aar_partition
step partition-early signoff_step build/ci/partition_early.log \
  signoff/aar_partition.toml --early build/aar_partition/3_place.odb --out build/signoff/ci_partition_early
step partition-floorplan env LEVEL=aar_partition ODB=build/aar_partition/3_place.odb \
  CHAINS=build/aar_partition/scan_chains.txt openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
step partition-floorplan-bad fails env LEVEL=aar_partition ODB=build/aar_partition/3_place.odb \
  CHAINS=build/aar_partition/scan_chains.txt BREAK=1 openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
step partition-floorplan-spare fails env LEVEL=aar_partition ODB=build/aar_partition/3_place.odb \
  CHAINS=build/aar_partition/scan_chains.txt BREAK=spare openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Top from its synthesized netlist
step top-synth make synth-hussar_aar abstract VIEW_SOURCE=3_place
step top-early signoff_step build/ci/top_early.log \
  signoff/hussar_aar.toml --early build/hussar_aar/1_synth.v --out build/signoff/ci_top_early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

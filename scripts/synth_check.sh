#!/bin/bash
# Synthesis repeat check
# usage: scripts/synth_check.sh LEVEL [NETLIST]
# Without NETLIST, synthesizes LEVEL from its RTL into build/synth_check/LEVEL,
# once with the C library's default heap and once with its thread cache off,
# and compares both netlists with flow/netlists.sha256. With NETLIST, compares
# that file alone.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: synth_check.sh LEVEL [NETLIST]}
sums=flow/netlists.sha256
expected=$(awk -v name="$level/1_synth.v" '!/^#/ && $2 == name {print $1}' "$sums")
if [ -z "$expected" ]; then
  echo "synth_check: FAIL no checksum of $level/1_synth.v in $sums"
  exit 1
fi

# Compare one netlist with the committed checksum
compare() {
  local netlist=$1 label=$2
  if [ ! -s "$netlist" ]; then
    echo "synth_check: FAIL $label: no netlist $netlist"
    return 1
  fi
  local found
  found=$(sha256sum "$netlist" | cut -d' ' -f1)
  if [ "$found" != "$expected" ]; then
    echo "synth_check: FAIL $label: $level netlist ${found:0:16} where $sums has ${expected:0:16}"
    return 1
  fi
  echo "synth_check: same $label: $level netlist ${found:0:16}"
}

if [ $# -ge 2 ]; then
  compare "$2" "$2"
  exit $?
fi

# Synthesize under two heap layouts
# Release 1.2's netlist changed with the heap layout (record y1_synthesis_order).
status=0
for layout in default no_tcache; do
  out=build/synth_check/$level/$layout
  rm -rf "$out" && mkdir -p "$out"
  tunables=
  [ "$layout" = no_tcache ] && tunables=glibc.malloc.tcache_count=0
  echo "synth_check: synthesizing $level with the $layout heap into $out"
  if ! env ${tunables:+GLIBC_TUNABLES=$tunables} SYNTH_OUT="$out" LEVEL="$level" \
       timeout 1h yosys -q -l "$out/1_synth.log" -c flow/stages/1_synth.tcl >/dev/null 2>&1; then
    echo "synth_check: FAIL $layout: yosys stopped, see $out/1_synth.log"
    status=1
    continue
  fi
  compare "$out/1_synth.v" "$layout" || status=1
done
[ $status -eq 0 ] && echo "synth_check: PASS $level" || echo "synth_check: FAIL $level"
exit $status

#!/bin/bash
# Synthesis order probe
# Synthesizes release 1.2's partition at its release commit with this
# session's default environment and reports the order in which Yosys's insbuf
# buffered its constant scan_out bits. That order followed the session's heap
# layout, and a build record states it beside any base it builds or checks.
set -uo pipefail
cd "$(dirname "$0")/.."

commit=eab52858fa738309152a36962e555138474323d5
r10_netlist=bdf16d70317e1645cb9f3623ee25ce9e8161f73bbeea75af3c2f51832a289f7a
r12_netlist=c07c849110fef9a8e4c4356b9d648ddfe86e29c2de7c160627ba400aedca9682
tree=build/probe/tree

rm -rf "$tree" && mkdir -p "$tree/build/aar_partition"
if ! git archive --format=tar "$commit" | tar -x -C "$tree"; then
  echo "synth_probe: FAIL cannot take release 1.2's tree at $commit from git"
  exit 1
fi
echo "synth_probe: synthesizing release 1.2's partition at ${commit:0:7} in $tree"
if ! (cd "$tree" && LEVEL=aar_partition timeout 1h yosys -q -l build/aar_partition/1_synth.log \
       -c flow/stages/1_synth.tcl >/dev/null 2>&1); then
  echo "synth_probe: FAIL yosys stopped, see $tree/build/aar_partition/1_synth.log"
  exit 1
fi

# Read the order of the buffers and name the run whose netlist it matches
order=$(grep -o 'insbuf.* -> \\scan_out\[[0-9]\]' "$tree/build/aar_partition/1_synth.log" \
  | sed 's/.*scan_out\[\([0-9]\)\]/\1/' | tr -d '\n')
netlist=$(sha256sum "$tree/build/aar_partition/1_synth.v" | cut -d' ' -f1)
case $netlist in
  "$r10_netlist") match="r10's netlist" ;;
  "$r12_netlist") match="r12's netlist" ;;
  *) match="neither r10's nor r12's netlist" ;;
esac
result="insbuf order scan_out[${order:0:1}] [${order:1:1}] [${order:2:1}], ${netlist:0:16}, $match"
echo "$result ($(date -u +%F), $(hostname))" > build/probe/order.txt
echo "synth_probe: $result"
[ "$match" != "neither r10's nor r12's netlist" ]

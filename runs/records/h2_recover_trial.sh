#!/bin/bash
# Trial of the top's second SS port hold session at the routing stage
# (record h2_recover_removal). It takes a level's database after the routing
# stage's FF session (5_1_grt_3.odb), gives COUNT hold cells that an earlier
# SS session added the master HB4xp67_ASAP7_75t_L, lists them as the FF
# session's, so that the session tries shorter hold cells on them, and runs
# the session with the setup floor FLOOR in place of the level's own, with
# the port hold script SCRIPT.
# Usage: runs/records/h2_recover_trial.sh OUT SCRIPT FLOOR LEVEL [COUNT]
# LEVEL aar_partition takes the clock stage's SS cells (4_cts_2_added.txt),
# hussar_aar the routing stage's (5_1_grt_2_added.txt). Run it from the
# repository's root after the level's routing stage. OUT is a scratch folder
# outside the repository; the session's log is OUT/recover.log.
set -eo pipefail
out=$1 script=$2 floor=$3 level=$4 count=${5:-20}
[ -n "$out" ] && [ -f "$script" ] && [ -n "$floor" ] || { echo "usage: $0 OUT SCRIPT FLOOR LEVEL [COUNT]" >&2; exit 2; }
case $level in
  aar_partition) list=4_cts_2_added.txt ;;
  hussar_aar) list=5_1_grt_2_added.txt ;;
  *) echo "unknown level '$level'" >&2; exit 2 ;;
esac
build=${BUILD:-build}
for file in $level/5_1_grt_3.odb $level/$list; do
  [ -f "$build/$file" ] || { echo "missing $build/$file" >&2; exit 1; }
done
root=$PWD
mkdir -p "$out/build/$level"
for dir in flow constraints rtl; do ln -sfn "$root/$dir" "$out/$dir"; done
# The top reads the partition's views from the build folder
[ "$level" = hussar_aar ] && ln -sfn "$(realpath "$build/aar_partition")" "$out/build/aar_partition"
head -n "$count" "$build/$level/$list" > "$out/build/$level/trial_cells.txt"
[ "$(wc -l < "$out/build/$level/trial_cells.txt")" -eq "$count" ] || { echo "fewer than $count cells in $list" >&2; exit 1; }
# The level's floor is set in its setup file, which the script sources
sed 's|^source flow/lib/hold.tcl$|&\nset hold_cell_setup_floor $::env(FLOOR)|' "$script" > "$out/recover.tcl"
grep -q 'env(FLOOR)' "$out/recover.tcl" || { echo "$script sources no flow/lib/hold.tcl" >&2; exit 1; }
cat > "$out/prepare.tcl" <<'EOF'
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
read_corner_views ss
read_db $::env(SOURCE)
set file [open build/$::env(LEVEL)/trial_cells.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  puts "trial: $name [[$inst getMaster] getName] made HB4xp67_ASAP7_75t_L"
  $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
}
write_db build/$::env(LEVEL)/trial_in.odb
EOF
cd "$out"
LEVEL=$level SOURCE="$root/$build/$level/5_1_grt_3.odb" timeout 10m openroad -exit -no_init -threads 2 prepare.tcl > prepare.log 2>&1
LEVEL=$level STAGE=route CORNER=ss STEP=recover IN=trial_in OUT=trial_out CELLS=trial_cells.txt FLOOR=$floor \
  timeout 30m openroad -exit -no_init -threads 2 recover.tcl 2>&1 | tee recover.log | grep -E "port_hold|ERROR|^Error"

#!/bin/bash
# Environment repeat check of a level's stages
#
# Usage: scripts/env_repeat.sh LEVEL STAGE...   (STAGE: place, cts, route, eco)
#
# Reruns the named stages of a built level in scratch trees under
# build/env_repeat/, from a copy of the build's own input of the first stage,
# once with a variable of 1,000 characters added to the environment and once
# with the C library's thread cache off, so that the process's heap is laid
# out otherwise than in the build's run. Every database and list that a
# stage writes must be byte for byte the build's own. The check fails on any
# difference, on a file that the build has and the rerun lacks, and on a
# stage that fails or runs past its time limit.

set -uo pipefail
level=$1
shift
stages=("$@")
repo=$(pwd)
build=build/$level
out=build/env_repeat

declare -A input_of=([place]=2_floorplan [cts]=3_place [route]=4_cts [eco]=5_route)
declare -A outputs_of=(
  [place]="3_place.odb"
  [cts]="4_cts_1.odb 4_cts_2.odb 4_cts_2_added.txt 4_cts_3.odb 4_cts_3_added.txt 4_cts.odb"
  [route]="5_1_grt_1.odb 5_1_grt_2.odb 5_1_grt_2_added.txt 5_1_grt_3.odb 5_1_grt_3_added.txt 5_1_grt_4.odb 5_1_grt.odb 5_route.odb"
  [eco]="5_eco.odb")

fail() {
  echo "env-repeat-$level: FAIL $*"
  exit 1
}

[[ ${#stages[@]} -gt 0 ]] || fail "no stage named"
for stage in "${stages[@]}"; do
  [[ -n ${input_of[$stage]:-} ]] || fail "unknown stage $stage"
done
first=${input_of[${stages[0]}]}.odb
[[ -f $build/$first ]] || fail "no $build/$first: build the level first"
for stage in "${stages[@]}"; do
  for file in ${outputs_of[$stage]}; do
    [[ -f $build/$file ]] || fail "no $build/$file: build the level's $stage stage first"
  done
done

# Files that the make run must take as they are
old_files=("$build/$first")
if [[ $level == hussar_aar ]]; then
  for file in build/aar_partition/aar_partition.lef build/aar_partition/aar_partition_*.lib \
    build/aar_partition/aar_partition_*.latency; do
    old_files+=("$file")
  done
fi

pad=$(printf 'p%.0s' $(seq 1000))
declare -A env_of=([pad]="ENV_REPEAT_PAD=$pad" [tcache]="GLIBC_TUNABLES=glibc.malloc.tcache_count=0")

# One scratch tree an environment: the repository's files by link, and a copy
# of the level's build folder without the stages' outputs
pids=()
for name in pad tcache; do
  tree=$out/${level}_$name
  rm -rf "$tree"
  mkdir -p "$tree/build/$level"
  for entry in "$repo"/*; do
    [[ $(basename "$entry") == build ]] || ln -s "$entry" "$tree/"
  done
  find "$build" -maxdepth 1 -type f -exec cp -a {} "$tree/build/$level/" \;
  cp -a "$build/.inputs" "$tree/build/$level/"
  if [[ $level == hussar_aar ]]; then
    mkdir -p "$tree/build/aar_partition"
    for file in "${old_files[@]:1}"; do
      cp -a "$file" "$tree/build/aar_partition/"
    done
  fi
  for stage in "${stages[@]}"; do
    for file in ${outputs_of[$stage]}; do
      rm -f "$tree/build/$level/$file"
    done
  done
  targets=()
  for stage in "${stages[@]}"; do
    targets+=("$stage-$level")
  done
  old_flags=()
  for file in "${old_files[@]}"; do
    old_flags+=(-o "$file")
  done
  echo "env-repeat-$level: ${stages[*]} in $tree with ${env_of[$name]:0:40}..."
  (cd "$tree" && env "${env_of[$name]}" timeout 4h make --no-print-directory "${old_flags[@]}" "${targets[@]}" \
    > make.log 2>&1) &
  pids+=($!)
done

status=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || status=1
done

failed=0
for name in pad tcache; do
  tree=$out/${level}_$name
  for stage in "${stages[@]}"; do
    for file in ${outputs_of[$stage]}; do
      if [[ ! -f $tree/build/$level/$file ]]; then
        echo "env-repeat-$level: $name: no $file (see $tree/make.log)"
        failed=1
      elif ! cmp -s "$build/$file" "$tree/build/$level/$file"; then
        echo "env-repeat-$level: $name: $file differs from the build's"
        failed=1
      else
        echo "env-repeat-$level: $name: $file is the build's, byte for byte"
      fi
    done
  done
done
[[ $status -eq 0 ]] || fail "a make run failed (see $out/${level}_*/make.log)"
[[ $failed -eq 0 ]] || fail "the stages ${stages[*]} follow the environment"
echo "env-repeat-$level: PASS ${stages[*]} wrote the build's files in both environments"

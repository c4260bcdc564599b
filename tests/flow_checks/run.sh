#!/usr/bin/env bash
# Synthesis or the floorplan stage must stop on a bad input: a constraint that matches nothing, an untimed
# endpoint, and SRAMs placed over each other. The top's floorplan and grid stages must stop on an outline
# other than the frozen one and on bump sites that differ from sign-off's power sources.
set -u
cd "$(dirname "$0")/../.."
cases=build/sort_partition/check_cases/flow
rm -rf "$cases"
mkdir -p "$cases"
constraints=$PWD/constraints/sort_partition_func.sdc

# a false path from a port that does not exist
printf 'source %s\nset_false_path -from [get_ports no_such_port]\n' "$constraints" > "$cases/unmatched.sdc"

# the constraints without their output delays, so the outputs are untimed
sed -e '/^set_output_delay/d' -e "s|\[file dirname \[info script\]\]|$PWD/constraints|" "$constraints" > "$cases/untimed.sdc"

# the two SRAMs of each pair pushed over each other
printf 'set sram_channel -8.0\n' > "$cases/overlap.tcl"

passed=0
failed=0
# a wider aspect for the top, and a bump pitch that the generated sources do not follow
printf 'set die_aspect 1.6\n' > "$cases/outline.tcl"
printf 'set bump_pitch 43.75\n' > "$cases/bumps.tcl"

expect_stop() {
  local name=$1 finding=$2 target=$3 level=$4 build=$5
  shift 5
  if make --no-print-directory BUILD="$PWD/$build" "$@" "$target" > "$cases/$name.log" 2>&1; then
    echo "FAIL: $name passed the stages up to $target"
    failed=$((failed + 1))
  elif grep -q -h -- "$finding" "$build/$level"/logs/*.log; then
    echo "pass: $name stops the flow: $(grep -m1 -h -- "$finding" "$build/$level"/logs/*.log)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name stopped without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_stop unmatched "no_such_port" floorplan-partition sort_partition "$cases/unmatched" sort_partition_SDC="$cases/unmatched.sdc"
expect_stop untimed "endpoints untimed" floorplan-partition sort_partition "$cases/untimed" sort_partition_SDC="$cases/untimed.sdc"
expect_stop overlap "planned over" floorplan-partition sort_partition "$cases/overlap" FLOW_SETTINGS="$cases/overlap.tcl"

# the top's cases share one build of the partition
expect_stop outline "is not the frozen outline" floorplan-top voxel_sorter "$cases/top" FLOW_SETTINGS="$PWD/$cases/outline.tcl"
rm -f "$cases/top/voxel_sorter/logs/"*.log
expect_stop bumps "bump sites differ" pdn-top voxel_sorter "$cases/top" FLOW_SETTINGS="$PWD/$cases/bumps.tcl"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/usr/bin/env bash
# Synthesis or the floorplan stage must stop on a bad input: a constraint that matches nothing, an untimed
# endpoint, and SRAMs placed over each other.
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
expect_stop() {
  local name=$1 finding=$2
  shift 2
  if make --no-print-directory BUILD="$PWD/$cases/$name" "$@" floorplan-partition > "$cases/$name.log" 2>&1; then
    echo "FAIL: $name passed synthesis and the floorplan stage"
    failed=$((failed + 1))
  elif grep -q -h -- "$finding" "$cases/$name"/sort_partition/logs/*.log; then
    echo "pass: $name stops the flow: $(grep -m1 -h -- "$finding" "$cases/$name"/sort_partition/logs/*.log)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name stopped without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_stop unmatched "no_such_port" sort_partition_SDC="$cases/unmatched.sdc"
expect_stop untimed "endpoints untimed" sort_partition_SDC="$cases/untimed.sdc"
expect_stop overlap "planned over" FLOW_SETTINGS="$cases/overlap.tcl"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

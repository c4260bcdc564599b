#!/usr/bin/env bash
# The hand-off constraints check must fail on a bad file: a budget moved by
# 5 ps, a file that sources the sign-off helper, and one whose clocks stay
# ideal.
set -u
cd "$(dirname "$0")/../.."
good=build/sort_partition/views/sort_partition_func_slow.sdc
cases=build/sort_partition/check_cases/handoff
rm -rf "$cases"
mkdir -p "$cases"

awk '!done && /^set_input_delay -clock clk -max/ { $5 = sprintf("%.3f", $5 + 5); done = 1 } { print }' "$good" > "$cases/moved.sdc"
{ echo 'source /opt/signoff/sdc.tcl'; cat "$good"; } > "$cases/helper.sdc"
grep -v '^set_propagated_clock' "$good" > "$cases/ideal.sdc"

passed=0
failed=0
expect_failure() {
  local name=$1 finding=$2
  if make --no-print-directory check-handoff-sdc CHECK_LEVEL=sort_partition CHECK_MODE=func CHECK_CORNER=slow \
      CHECK_SDC="$cases/$name.sdc" CHECK_REPORT="$PWD/$cases/$name.rpt" > "$cases/$name.log" 2>&1; then
    echo "FAIL: $name passed the check"
    failed=$((failed + 1))
  elif grep -q -h -- "$finding" "$cases/$name.log" build/sort_partition/logs/handoff_func_slow_handoff.log; then
    echo "pass: $name fails the check: $(grep -m1 -h -- "$finding" "$cases/$name.log" build/sort_partition/logs/handoff_func_slow_handoff.log)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_failure moved "FAIL crpr=0"
expect_failure helper "hand-off constraints source /opt/signoff/sdc.tcl"
expect_failure ideal "FAIL crpr=0"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

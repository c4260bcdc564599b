#!/usr/bin/env bash
# The hand-off constraints check must fail on a bad file: a budget moved by
# 5 ps, a file that sources the sign-off helper, one whose clocks stay ideal,
# one output budget written as a number against the clock edge instead of
# against the reference pin, and one whose reference pin names another
# register. The good file itself must pass.
set -u
cd "$(dirname "$0")/../.."
good=build/sort_partition/views/sort_partition_func_slow.sdc
netlist=build/sort_partition/views/sort_partition.v
cases=build/sort_partition/check_cases/handoff
rm -rf "$cases"
mkdir -p "$cases"

# The number is the budget less the early arrival that the file notes, which
# is exact with the common path credit off and loses the credit with it on.
early=$(grep -m1 -o '[0-9.]* ps (early)' "$good" | cut -d' ' -f1)
reference=$(grep -m1 -o -- '-reference_pin \[get_pins {[^}]*}\]' "$good" | sed 's/.*{\(.*\)}.*/\1/')
other=$(grep -o '\\[^ ]*\$_[A-Z]*DFF[A-Z0-9_]*_ ' "$netlist" | sed 's/^\\//; s/ $//' | grep -v -x -F "${reference%/CLK}" | head -1)/CLK
if [[ -z $early || -z $reference || $other == /CLK ]]; then
  echo "FAIL: no arrival note, reference pin or other register found in $good and $netlist"
  exit 1
fi

awk '!done && /^set_input_delay -clock clk / {
  for (field = 1; field < NF; field++) if ($field == "-max") { $(field + 1) = sprintf("%.3f", $(field + 1) + 5); done = 1; break }
} { print }' "$good" > "$cases/moved.sdc"
{ echo 'source /opt/signoff/sdc.tcl'; cat "$good"; } > "$cases/helper.sdc"
grep -v '^set_propagated_clock' "$good" > "$cases/ideal.sdc"
awk -v early="$early" '!done && /^set_output_delay -clock clk -reference_pin .* -max / {
  line = "set_output_delay -clock clk -max " sprintf("%.3f", $8 - early)
  for (field = 9; field <= NF; field++) line = line " " $field
  print line
  done = 1
  next
} { print }' "$good" > "$cases/number.sdc"
REFERENCE=$reference OTHER=$other perl -pe 's/\Q$ENV{REFERENCE}\E/$ENV{OTHER}/g' "$good" > "$cases/register.sdc"
for name in moved helper ideal number register; do
  if cmp -s "$good" "$cases/$name.sdc"; then
    echo "FAIL: $name.sdc was not changed"
    exit 1
  fi
done

check() {
  make --no-print-directory check-handoff-sdc CHECK_LEVEL=sort_partition CHECK_MODE=func CHECK_CORNER=slow \
    CHECK_SDC="$1" CHECK_REPORT="$PWD/$cases/$2.rpt" > "$cases/$2.log" 2>&1
}

passed=0
failed=0
if check "$good" good; then
  echo "pass: the good file passes the check: $(grep -h '^slacks compared' "$cases/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL: the good file fails the check (see $cases/good.log)"
  failed=$((failed + 1))
fi

expect_failure() {
  local name=$1 finding=$2
  if check "$cases/$name.sdc" "$name"; then
    echo "FAIL: $name passed the check"
    failed=$((failed + 1))
  elif grep -q -h -F -- "$finding" "$cases/$name.log" build/sort_partition/logs/handoff_func_slow_handoff.log; then
    echo "pass: $name fails the check: $(grep -m1 -h -F -- "$finding" "$cases/$name.log" build/sort_partition/logs/handoff_func_slow_handoff.log)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_failure moved "FAIL crpr=1"
expect_failure helper "hand-off constraints source /opt/signoff/sdc.tcl"
expect_failure ideal "FAIL crpr=1"
expect_failure number "FAIL crpr=1"
expect_failure register "FAIL crpr=1"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

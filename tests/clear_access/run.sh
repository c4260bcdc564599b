#!/bin/bash
set -u

# Bad input of the bound assertion no_table_access_in_clear: each bank's
# clear after reset also restarts at every table write, so the table
# accesses of the prefix that follow a write meet the clear. The second
# bench's assertions are compiled in, and the first to fail must be this one.
# The unchanged RTL must pass.
folder=${BUILD:-build}/clear_access_test
rm -rf "$folder"
mkdir -p "$folder/good" "$folder/fault"
cp rtl/*.sv "$folder/good/"
cp rtl/*.sv "$folder/fault/"

python3 - "$folder" <<'PYTHON' || exit 1
import sys

path = f"{sys.argv[1]}/fault/histogram_bank.sv"
old = "    if (reset) begin\n      clearing <= 1'b1;"
new = "    if (reset || table_written) begin\n      clearing <= 1'b1;"
with open(path) as stream:
    text = stream.read()
if text.count(old) != 1:
    sys.exit(f"{path}: the clear's reset branch found {text.count(old)} times")
with open(path, "w") as stream:
    stream.write(text.replace(old, new))
PYTHON

failed=0
expect() {
  local want=$1 name=$2 rtl=$3
  local log=$folder/$name.log
  local got=PASS
  make --no-print-directory check-reset-rtl CHECKS_BUILD="$folder/$name" CHECK_TOP=voxel_sorter \
    CHECK_RTL="$(ls "$folder/$rtl"/*.sv | tr '\n' ' ')" CHECK_RESET_RUNS=workload > "$log" 2>&1 || got=FAIL
  local run=$folder/$name/check-reset-rtl/workload.log
  local hits first
  hits=$(grep -c 'no_table_access_in_clear' "$run" 2>/dev/null)
  first=$(tools/first_assertion.sh "$run")
  if [ "$want" = FAIL ] && [ "$got" = FAIL ] && [[ "$first" != *no_table_access_in_clear* ]]; then
    got="FAIL with another assertion first"
  fi
  local verdict=ok
  if [ "$got" != "$want" ]; then
    verdict=WRONG
    failed=1
  fi
  echo "test $name: expected $want, got $got, ${hits:-0} lines naming the assertion: $verdict"
  grep -E 'no_table_access_in_clear|BENCH' "$run" 2>/dev/null | head -3 | sed 's/^/    /'
}

expect PASS good good
expect FAIL fault fault

if [ $failed = 0 ]; then
  echo "PASS clear access: a table access during the clear fails the assertion, and none is seen without it"
else
  echo "FAIL clear access"
fi
exit $failed

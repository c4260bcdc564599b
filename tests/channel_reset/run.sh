#!/bin/bash
set -u

# Bad input of the bound assertion no_input_as_reset_ends: the partition's
# table port sets its read valid in reset instead of clearing it. The port's
# reset ends three cycles after the channels', so the read pipeline of each
# channel sees its input valid high at the end of every core reset. The
# second bench's assertions are compiled in, and the first to fail must be
# this one. The unchanged RTL must pass.
folder=${BUILD:-build}/channel_reset_test
rm -rf "$folder"
mkdir -p "$folder/good" "$folder/fault"
cp rtl/*.sv "$folder/good/"
cp rtl/*.sv "$folder/fault/"

python3 - "$folder" <<'PYTHON' || exit 1
import sys

path = f"{sys.argv[1]}/fault/table_port.sv"
old = "      read_valid <= 1'b0;"
new = "      read_valid <= 1'b1;"
with open(path) as stream:
    text = stream.read()
if text.count(old) != 1:
    sys.exit(f"{path}: the read valid's reset found {text.count(old)} times")
with open(path, "w") as stream:
    stream.write(text.replace(old, new))
PYTHON

failed=0
expect() {
  local want=$1 name=$2 rtl=$3
  local log=$folder/$name.log
  local got=PASS
  make --no-print-directory check-reset-rtl CHECKS_BUILD="$folder/$name" CHECK_TOP=voxel_sorter \
    CHECK_RTL="$(ls "$folder/$rtl"/*.sv | tr '\n' ' ')" CHECK_RESET_RUNS=both_resets > "$log" 2>&1 || got=FAIL
  local run=$folder/$name/check-reset-rtl/both_resets.log
  local hits first
  hits=$(grep -c 'no_input_as_reset_ends' "$run" 2>/dev/null)
  first=$(tools/first_assertion.sh "$run")
  if [ "$want" = FAIL ] && [ "$got" = FAIL ] && [[ "$first" != *no_input_as_reset_ends* ]]; then
    got="FAIL with another assertion first"
  fi
  local verdict=ok
  if [ "$got" != "$want" ]; then
    verdict=WRONG
    failed=1
  fi
  echo "test $name: expected $want, got $got, ${hits:-0} lines naming the assertion: $verdict"
  grep -E 'no_input_as_reset_ends|BENCH' "$run" 2>/dev/null | head -3 | sed 's/^/    /'
}

expect PASS good good
expect FAIL fault fault

if [ $failed = 0 ]; then
  echo "PASS channel reset: an input valid high as a channel's reset ends fails the assertion, and none is seen without it"
else
  echo "FAIL channel reset"
fi
exit $failed

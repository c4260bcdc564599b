#!/bin/bash
set -u

# Bad inputs of the scatter output stage's assertions. Each fault is one line
# of the stage changed in a copy of the RTL, and the named run must fail with
# that assertion first. The backpressure run's stalls fill the skid register
# on every channel. The testbench holds the assertions off through the first
# reset, so the fault of the reset value needs the later resets of
# both_resets. The unchanged RTL must pass both runs.
folder=${BUILD:-build}/scatter_stage_test
rm -rf "$folder"
mkdir -p "$folder/good"
cp rtl/*.sv "$folder/good/"

# name, run, assertion, line of the stage, its faulty form
faults=(
  "skid_reset|both_resets|skid_behind_output|      skid_valid <= 1'b0;|      skid_valid <= 1'b1;"
  "pop_when_full|backpressure|skid_held|  assign pop = !buffer_empty && !skid_valid;|  assign pop = !buffer_empty;"
  "skid_skipped|backpressure|skid_to_output|      scatter_data <= skid_valid ? skid_data : buffer_head;|      scatter_data <= buffer_head;"
  "head_skipped|backpressure|pop_to_output|      scatter_data <= skid_valid ? skid_data : buffer_head;|      scatter_data <= skid_data;"
  "skid_source|backpressure|pop_to_skid|      skid_data <= buffer_head;|      skid_data <= pin_data;"
  "pop_when_empty|backpressure|full_rate|  assign pop = !buffer_empty && !skid_valid;|  assign pop = !buffer_empty && !scatter_valid;"
)

for fault in "${faults[@]}"; do
  IFS='|' read -r name run assertion old new <<< "$fault"
  mkdir -p "$folder/$name"
  cp rtl/*.sv "$folder/$name/"
  python3 - "$folder/$name/scatter_pipeline.sv" "$old" "$new" <<'PYTHON' || exit 1
import sys

path, old, new = sys.argv[1:4]
with open(path) as stream:
    text = stream.read()
if text.count(old + "\n") != 1:
    sys.exit(f"{path}: '{old.strip()}' found {text.count(old + chr(10))} times")
with open(path, "w") as stream:
    stream.write(text.replace(old + "\n", new + "\n"))
PYTHON
done

failed=0
expect() {
  local want=$1 name=$2 rtl=$3 run=$4 assertion=$5
  local log=$folder/$name.log
  local got=PASS
  make --no-print-directory check-reset-rtl CHECKS_BUILD="$folder/$name.run" CHECK_TOP=voxel_sorter \
    CHECK_RTL="$(ls "$folder/$rtl"/*.sv | tr '\n' ' ')" CHECK_RESET_RUNS=$run > "$log" 2>&1 || got=FAIL
  local run_log=$folder/$name.run/check-reset-rtl/$run.log
  local first
  first=$(tools/first_assertion.sh "$run_log")
  if [ "$want" = PASS ] && [ -n "$first" ]; then
    got="PASS with an assertion failing"
  fi
  if [ "$want" = FAIL ] && [ "$got" = FAIL ] && [[ "$first" != *".$assertion" ]]; then
    got="FAIL with another assertion first"
  fi
  local verdict=ok
  if [ "$got" != "$want" ]; then
    verdict=WRONG
    failed=1
  fi
  echo "test $name ($run): expected $want${assertion:+ at $assertion}, got $got: $verdict"
  { tools/first_assertion.sh "$run_log"; grep -m1 BENCH "$run_log" 2>/dev/null; } | head -2 | sed 's/^ */    /'
}

expect PASS good_backpressure good backpressure ""
expect PASS good_both_resets good both_resets ""
for fault in "${faults[@]}"; do
  IFS='|' read -r name run assertion old new <<< "$fault"
  expect FAIL "$name" "$name" "$run" "$assertion"
done

if [ $failed = 0 ]; then
  echo "PASS scatter stage: each fault fails its own assertion first, and the unchanged stage passes"
else
  echo "FAIL scatter stage"
  exit 1
fi

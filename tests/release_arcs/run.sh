#!/usr/bin/env bash
# The comparison with a release must pass the release's own models with its
# hand-off constraints, and a copy with the setup requirement of frame_start
# 10 ps larger at slow, inside its 14.14 ps of slack. It must fail a copy with
# that requirement 20 ps larger, one with the hold requirement of
# ahb_hwdata[5] 6 ps larger at fast, past its 2.83 ps, and constraints that
# state no reference arrival of clk.
set -u
cd "$(dirname "$0")/../.."
release=${RELEASE_MODEL:-release/1.5/voxel_sorter}
cases=${CASES:-build/voxel_sorter/check_cases/release_arcs}
corners=(slow typical fast)
for corner in "${corners[@]}"; do
  for file in "${release}_$corner.lib" "${release}_func_$corner.sdc"; do
    if [[ ! -r $file ]]; then
      echo "FAIL: no release file $file"
      exit 1
    fi
  done
done
rm -rf "$cases"
mkdir -p "$cases"

# case name, corner, pin, arc, change in ps
make_case() {
  local name=$1 changed=$2 pin=$3 arc=$4 delta=$5
  for corner in "${corners[@]}"; do
    cp "${release}_func_$corner.sdc" "$cases/${name}_func_$corner.sdc"
    if [[ $corner == "$changed" ]]; then
      python3 tests/port_arcs/perturb.py --pin "$pin" --arc "$arc" --delta "$delta" \
        "${release}_$corner.lib" "$cases/${name}_$corner.lib" || return 1
      if cmp -s "${release}_$corner.lib" "$cases/${name}_$corner.lib"; then
        echo "FAIL: ${name}_$corner.lib was not changed"
        return 1
      fi
    else
      cp "${release}_$corner.lib" "$cases/${name}_$corner.lib"
    fi
  done
}
for name in same arrival; do
  for corner in "${corners[@]}"; do
    cp "${release}_$corner.lib" "$cases/${name}_$corner.lib"
    cp "${release}_func_$corner.sdc" "$cases/${name}_func_$corner.sdc"
  done
done
sed -i '/^# which clk reaches/d' "$cases/arrival_func_slow.sdc"
if cmp -s "${release}_func_slow.sdc" "$cases/arrival_func_slow.sdc"; then
  echo "FAIL: arrival_func_slow.sdc was not changed"
  exit 1
fi
make_case within slow frame_start setup 10 &&
make_case setup slow frame_start setup 20 &&
make_case hold fast ahb_hwdata[5] hold 6 || exit 1

check() {
  make --no-print-directory port-arcs-against-release RELEASE_MODEL="$release" RELEASE_ARCS_MODEL="$cases/$1" \
    RELEASE_ARCS_REPORT="$cases/$1.rpt" > "$cases/$1.log" 2>&1
}

passed=0
failed=0
expect_pass() {
  local name=$1
  if check "$name"; then
    echo "pass: $name passes the check: $(grep -h -m1 '^frame *slow *setup' "$cases/$name.rpt" | tr -s ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL: $name fails the check (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_failure() {
  local name=$1 finding=$2
  if check "$name"; then
    echo "FAIL: $name passed the check"
    failed=$((failed + 1))
  elif grep -q -F -- "$finding" "$cases/$name.log"; then
    echo "pass: $name fails the check: $(grep -m1 -F -- "$finding" "$cases/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_pass same
expect_pass within
expect_failure setup "FAIL slow frame_start: setup to clk misses its budget by 5.86 ps on the setup side"
expect_failure hold "FAIL fast ahb_hwdata[5]: hold to hclk misses its budget by 3.17 ps on the hold side"
expect_failure arrival "no reference arrival of clk"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

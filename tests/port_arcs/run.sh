#!/usr/bin/env bash
# The port arc comparison must pass the base top's timing models against
# themselves and against copies with one arc made 6 ps better or 4 ps worse,
# or one clock tree path moved by 4 ps, and fail copies with one arc made 6 ps
# worse on either side (a later and an earlier clock-to-output, a larger setup
# and a larger hold requirement), one clock tree path moved 6 ps later or
# earlier, and one arc or tree path removed.
set -u
cd "$(dirname "$0")/../.."
base=${BASE_MODEL:-build/voxel_sorter/views/voxel_sorter}
cases=${CASES:-build/voxel_sorter_w/check_cases/port_arcs}
corners=(slow typical fast)
for corner in "${corners[@]}"; do
  if [[ ! -r ${base}_$corner.lib ]]; then
    echo "FAIL: no base timing model ${base}_$corner.lib"
    exit 1
  fi
done
rm -rf "$cases"
mkdir -p "$cases"

# case name, corner, pin, arc, change in ps or remove
make_case() {
  local name=$1 changed=$2 pin=$3 arc=$4 delta=$5
  for corner in "${corners[@]}"; do
    if [[ $corner == "$changed" ]]; then
      python3 tests/port_arcs/perturb.py --pin "$pin" --arc "$arc" \
        $([[ $delta == remove ]] && echo --remove || echo --delta "$delta") \
        "${base}_$corner.lib" "$cases/${name}_$corner.lib" || return 1
      if cmp -s "${base}_$corner.lib" "$cases/${name}_$corner.lib"; then
        echo "FAIL: ${name}_$corner.lib was not changed"
        return 1
      fi
    else
      cp "${base}_$corner.lib" "$cases/${name}_$corner.lib"
    fi
  done
}
for corner in "${corners[@]}"; do
  cp "${base}_$corner.lib" "$cases/same_$corner.lib"
done
make_case better slow interval_data[0] late -6 &&
make_case within slow scatter0_valid late 4 &&
make_case late slow interval_data[0] late 6 &&
make_case early fast frame_done early -6 &&
make_case setup typical interval_address[0] setup 6 &&
make_case hold fast ahb_hwdata[3] hold 6 &&
make_case removed typical scan_out[0] late remove &&
make_case tree_within slow hclk max_clock_tree_path 4 &&
make_case tree_later slow clk max_clock_tree_path 6 &&
make_case tree_earlier fast hclk min_clock_tree_path -6 &&
make_case tree_removed typical hclk max_clock_tree_path remove || exit 1

check() {
  make --no-print-directory check-port-arcs PORT_ARC_BASE="$base" PORT_ARC_MODEL="$cases/$1" \
    PORT_ARC_REPORT="$cases/$1.rpt" > "$cases/$1.log" 2>&1
}

passed=0
failed=0
expect_pass() {
  local name=$1
  if check "$name"; then
    echo "pass: $name passes the check: $(grep -h '^ports compared' "$cases/$name.rpt")"
    passed=$((passed + 1))
  else
    echo "FAIL: $name fails the check (see $cases/$name.rpt)"
    failed=$((failed + 1))
  fi
}
expect_failure() {
  local name=$1 finding=$2
  if check "$name"; then
    echo "FAIL: $name passed the check"
    failed=$((failed + 1))
  elif grep -q -F -- "$finding" "$cases/$name.rpt"; then
    echo "pass: $name fails the check: $(grep -m1 -F -- "$finding" "$cases/$name.rpt")"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_pass same
expect_pass better
expect_pass within
expect_pass tree_within
expect_failure late "FAIL slow interval_data[0]: late clock-to-output from clk costs +6.00 ps on the setup side"
expect_failure early "FAIL fast frame_done: early clock-to-output from clk costs +6.00 ps on the hold side"
expect_failure setup "FAIL typical interval_address[0]: setup to clk costs +6.00 ps on the setup side"
expect_failure hold "FAIL fast ahb_hwdata[3]: hold to hclk costs +6.00 ps on the hold side"
expect_failure removed "FAIL typical scan_out[0]: the late clock-to-output from clk arc is missing"
expect_failure tree_later "FAIL slow clk max_clock_tree_path: later by 6.00 ps, which costs setup at the outputs"
expect_failure tree_earlier "FAIL fast hclk min_clock_tree_path: earlier by 6.00 ps, which costs hold at the outputs"
expect_failure tree_removed "FAIL typical hclk max_clock_tree_path: not in the derivative model"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

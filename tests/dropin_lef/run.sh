#!/usr/bin/env bash
# The drop-in LEF check must pass a copy of the base top's LEF under the
# derivative's name and fail a copy with one pin moved by one track, one pin
# on another layer, one pin missing, one pin turned around and another size.
set -u
cd "$(dirname "$0")/../.."
base=${BASE_LEF:-build/voxel_sorter/views/voxel_sorter.lef}
cases=${CASES:-build/voxel_sorter_w/check_cases/dropin_lef}
if [[ ! -r $base ]]; then
  echo "FAIL: no base LEF $base"
  exit 1
fi
rm -rf "$cases"
mkdir -p "$cases"

# the first pin with a single rectangle
pin=$(awk '/^  PIN / { name = $2; rects = 0 } $1 == "RECT" { rects++ } /^  END / && $2 == name && rects == 1 { print name; exit }' "$base")
if [[ -z $pin ]]; then
  echo "FAIL: no pin with one rectangle in $base"
  exit 1
fi
sed -e 's/^MACRO voxel_sorter$/MACRO voxel_sorter_w/' -e 's/^END voxel_sorter$/END voxel_sorter_w/' \
  -e 's/^  FOREIGN voxel_sorter /  FOREIGN voxel_sorter_w /' "$base" > "$cases/good.lef"

# one pin's rectangle moved by 0.144 um along its edge
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { inside = 1 } inside && $1 == "RECT" {
  $3 = sprintf("%.3f", $3 + 0.144); $5 = sprintf("%.3f", $5 + 0.144); $0 = "        " $0; inside = 0 } { print }' \
  "$cases/good.lef" > "$cases/moved.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { inside = 1 } inside && $1 == "LAYER" {
  $2 = ($2 == "M4" ? "M5" : "M4"); $0 = "      " $0; inside = 0 } { print }' \
  "$cases/good.lef" > "$cases/layer.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } skip && $1 == "END" && $2 == pin { skip = 0 }' \
  "$cases/good.lef" > "$cases/missing.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { inside = 1 } inside && $1 == "DIRECTION" {
  sub(/INPUT|OUTPUT/, $2 == "INPUT" ? "OUTPUT" : "INPUT"); inside = 0 } { print }' \
  "$cases/good.lef" > "$cases/direction.lef"
awk '$1 == "SIZE" { $2 = sprintf("%.3f", $2 + 0.216); $0 = "  " $0 } { print }' "$cases/good.lef" > "$cases/size.lef"
for name in moved layer missing direction size; do
  if cmp -s "$cases/good.lef" "$cases/$name.lef"; then
    echo "FAIL: $name.lef was not changed"
    exit 1
  fi
done

check() {
  make --no-print-directory check-dropin-lef DROPIN_BASE_LEF="$base" DROPIN_LEF="$1" \
    DROPIN_REPORT="$cases/$2.rpt" > "$cases/$2.log" 2>&1
}

passed=0
failed=0
if check "$cases/good.lef" good; then
  echo "pass: the renamed copy passes the check: $(grep -h '^pins:' "$cases/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL: the renamed copy fails the check (see $cases/good.log)"
  failed=$((failed + 1))
fi

expect_failure() {
  local name=$1 finding=$2
  if check "$cases/$name.lef" "$name"; then
    echo "FAIL: $name passed the check"
    failed=$((failed + 1))
  elif grep -q -F -- "$finding" "$cases/$name.log"; then
    echo "pass: $name fails the check: $(grep -m1 -F -- "$finding" "$cases/$name.log" | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without the expected finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}
expect_failure moved "FAIL pin $pin: shapes differ"
expect_failure layer "FAIL pin $pin: shapes differ"
expect_failure missing "FAIL pin $pin: missing from the derivative"
expect_failure direction "FAIL pin $pin: direction"
expect_failure size "FAIL size:"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

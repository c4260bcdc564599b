#!/usr/bin/env bash
# The drop-in LEF check must pass release 1.5's LEF as the base and a copy of
# it under the derivative's name, and fail a derivative with one pin moved by
# one track, one pin on another layer, one pin missing, one pin turned around
# and another size, and a base with one pin moved.
set -u
cd "$(dirname "$0")/../.."
release=${RELEASE_LEF:-release/1.5/voxel_sorter.lef}
base=$release
cases=${CASES:-build/voxel_sorter_w/check_cases/dropin_lef}
if [[ ! -r $release ]]; then
  echo "FAIL: no release LEF $release"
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
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { inside = 1 } inside && $1 == "RECT" {
  $3 = sprintf("%.3f", $3 + 0.144); $5 = sprintf("%.3f", $5 + 0.144); $0 = "        " $0; inside = 0 } { print }' \
  "$base" > "$cases/base_moved.lef"
for name in moved layer missing direction size; do
  if cmp -s "$cases/good.lef" "$cases/$name.lef"; then
    echo "FAIL: $name.lef was not changed"
    exit 1
  fi
done
if cmp -s "$base" "$cases/base_moved.lef"; then
  echo "FAIL: base_moved.lef was not changed"
  exit 1
fi

# derivative LEF, report name and base LEF
check() {
  make --no-print-directory check-dropin-lef DROPIN_RELEASE_LEF="$release" DROPIN_BASE_LEF="${3:-$base}" \
    DROPIN_LEF="$1" DROPIN_REPORT="$cases/$2.rpt" > "$cases/$2.log" 2>&1
}

passed=0
failed=0
if check "$cases/good.lef" good; then
  echo "pass: the renamed copy passes the check: $(grep -h -m1 'pins:' "$cases/good.log" | sed 's/^ *//')"
  passed=$((passed + 1))
else
  echo "FAIL: the renamed copy fails the check (see $cases/good.log)"
  failed=$((failed + 1))
fi

expect_failure() {
  local name=$1 finding=$2 derivative=${3:-$cases/$1.lef} base_lef=${4:-$base}
  if check "$derivative" "$name" "$base_lef"; then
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
expect_failure moved "FAIL the derivative against release 1.5: pin $pin: shapes differ"
expect_failure layer "FAIL the derivative against release 1.5: pin $pin: shapes differ"
expect_failure missing "FAIL the derivative against release 1.5: pin $pin: missing from the derivative"
expect_failure direction "FAIL the derivative against release 1.5: pin $pin: direction"
expect_failure size "FAIL the derivative against release 1.5: size:"
expect_failure base_moved "FAIL the base against release 1.5: pin $pin: shapes differ" "$cases/good.lef" "$cases/base_moved.lef"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

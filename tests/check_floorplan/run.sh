#!/usr/bin/env bash
# The floorplan check must pass the placed partition and fail each damaged copy of it.
set -u
cd "$(dirname "$0")/../.."
placed=build/sort_partition/6_spares.def
cases=build/sort_partition/check_cases
if [[ ! -f $placed ]]; then
  echo "no placed partition at $placed: run make place-partition first"
  exit 1
fi
rm -rf "$cases"
mkdir -p "$cases"

# the first SRAM turned by 180 degrees
sed '0,/fakeram_256x64 + FIXED/{s/\(fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 S ;/}' "$placed" > "$cases/sram_turned.def"

# the first SRAM lifted 2.16 um off the south edge
awk '!done && /fakeram_256x64 \+ FIXED/ { $8 = $8 + 2160; done = 1 } { print }' "$placed" > "$cases/sram_lifted.def"

# a table pin moved to the west edge
awk '/^    - table_data\[0\] \+ NET/ { pin = 1 } pin && /\+ PLACED/ { sub(/\( [0-9]+ /, "( 35 "); pin = 0 } { print }' \
  "$placed" > "$cases/pin_west.def"

# forty more rows on the core, which lowers the utilization
awk '/^ROW / && !added { for (row = 0; row < 40; row++) printf "ROW ROW_EXTRA_%d asap7sc7p5t 864 %d N DO 3871 BY 1 STEP 54 0 ;\n", row, 86130 + 270 * row; added = 1 } { print }' \
  "$placed" > "$cases/core_grown.def"

# one scan input cut from its chain
awk '/^NETS/ { nets = 1 } nets && !cut && / SI \)/ { sub(/ \( [^()]* SI \)/, ""); cut = 1 } { print }' \
  "$placed" > "$cases/chain_cut.def"

# a cell inside the keep-out above the first SRAM
awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /_DFF.*\+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 110000 43350 )"); moved = 1 } { print }' \
  "$placed" > "$cases/keepout_entered.def"

passed=0
failed=0
if make --no-print-directory check-floorplan-partition CHECK_DEF="$PWD/$placed" > "$cases/placed.log" 2>&1; then
  echo "pass: the placed partition is accepted"
  passed=$((passed + 1))
else
  echo "FAIL: the placed partition is refused (see $cases/placed.log)"
  failed=$((failed + 1))
fi
for damaged in "$cases"/*.def; do
  name=$(basename "$damaged" .def)
  if cmp -s "$damaged" "$placed"; then
    echo "FAIL: $name left the layout as it was"
    failed=$((failed + 1))
  elif make --no-print-directory check-floorplan-partition CHECK_DEF="$PWD/$damaged" > "$cases/$name.log" 2>&1; then
    echo "FAIL: $name is accepted"
    failed=$((failed + 1))
  elif grep -q '^FAULT' "$cases/$name.log"; then
    echo "pass: $name is refused: $(grep -m1 '^FAULT' "$cases/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL: $name stopped the check without a finding (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/usr/bin/env bash
# The grade must give the interval SRAM its typical-only derate from the kit's views, and must stop when a copy of
# the SRAM's typical view beside it keeps the rule from finding the SRAM typical-only.
set -u
cd "$(dirname "$0")/../.."
export REPO=$PWD
cases=$PWD/build/grade_cases
rm -rf "$cases"
mkdir -p "$cases/bad"
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$(tclsh flow/common/platform.tcl slow | tr ' ' '\n' | grep -v fakeram | tr '\n' ' ')
cp "$kit/fakeram7_256x256.lib" "$cases/bad/fakeram7_256x256.lib"
cp "$kit/fakeram7_256x256.lib" "$cases/bad/fakeram7_256x256_copy.lib"

passed=0
failed=0
if LIBERTY="$cells $kit/fakeram7_256x256.lib" sta -no_init -exit tests/grade/load.tcl > "$cases/good.log" 2>&1 \
    && grep -q "^typical-only:.*fakeram7_256x256" "$cases/good.log"; then
  echo "pass: the kit's view is typical-only: $(grep '^typical-only' "$cases/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL: the kit's view of fakeram7_256x256 was not taken as typical-only (see $cases/good.log)"
  failed=$((failed + 1))
fi
if LIBERTY="$cells $cases/bad/fakeram7_256x256.lib" sta -no_init -exit tests/grade/load.tcl > "$cases/bad.log" 2>&1; then
  echo "FAIL: the grade passed an SRAM left without its derate (see $cases/bad.log)"
  failed=$((failed + 1))
elif grep -q "u_ram (fakeram7_256x256) has only a typical view" "$cases/bad.log"; then
  echo "pass: the grade stops: $(grep -m1 'has only a typical view' "$cases/bad.log")"
  passed=$((passed + 1))
else
  echo "FAIL: the grade stopped without the expected finding (see $cases/bad.log)"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

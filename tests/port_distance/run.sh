#!/usr/bin/env bash
# The port distance check must pass a scatter output whose register stands
# within the limit, and fail the same port in a copy of the DEF where that
# register is moved 30 um further from the pin, or where it has a master that
# no LEF holds.
set -u
cd "$(dirname "$0")/../.."
top=${CHECK_TOP:-voxel_sorter}
def=${CHECK_TOP_DEF:-build/$top/final.def}
folder=${CHECKS_BUILD:-build/checks/$top}/tests/port_distance
make=${CHECK_MAKE:-make --no-print-directory}
if [[ ! -r $def ]]; then
  echo "FAIL test-port-distance: no DEF $def"
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# a passing scatter output with exactly one register
$make check-port-distance CHECK_TOP="$top" CHECK_TOP_DEF="$def" CHECK_PORT_NAMES='scatter[0-9]_data\[[0-9]+\]' \
  CHECKS_BUILD="$folder/scan" > "$folder/scan.log" 2>&1
choice=$(python3 - "$folder/scan/check-port-distance/ports.json" <<'PYTHON'
import json, sys
rows = json.load(open(sys.argv[1]))["ports"]
for row in rows:
    registers = [register for register in row["registers"] if register["kind"] == "register"]
    if row["status"] == "pass" and len(registers) == 1:
        print(row["port"], registers[0]["instance"], *row["pin"])
        break
PYTHON
)
if [[ -z $choice ]]; then
  echo "FAIL test-port-distance: no passing scatter output with one register in $def (see $folder/scan.log)"
  exit 1
fi
read -r port register pin_x pin_y <<< "$choice"
pattern=$(sed -e 's/\[/\\[/g' -e 's/\]/\\]/g' <<< "$port")

# the register 30 um further along the line from its pin
python3 - "$def" "$register" "$pin_x" "$pin_y" "$folder" <<'PYTHON'
import math, re, sys
path, register, pin_x, pin_y, folder = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
escaped = re.sub(r"([\[\]])", r"\\\1", register)
line = re.compile(rf"^(\s*- {re.escape(escaped)} )(\S+)( .*PLACED \( )(-?\d+) (-?\d+)( \).*)$")
units = 1000
moved, unknown, found = [], [], 0
with open(path) as stream:
    for text in stream:
        match = line.match(text)
        if match and not found:
            found = 1
            x, y = int(match.group(4)), int(match.group(5))
            dx, dy = x / units - pin_x, y / units - pin_y
            length = math.hypot(dx, dy) or 1.0
            new_x = round(x + 30 * units * dx / length)
            new_y = round(y + 30 * units * dy / length)
            moved.append(f"{match.group(1)}{match.group(2)}{match.group(3)}{new_x} {new_y}{match.group(6)}\n")
            unknown.append(f"{match.group(1)}NOSUCHCELLx1{match.group(3)}{x} {y}{match.group(6)}\n")
            continue
        moved.append(text)
        unknown.append(text)
if not found:
    sys.exit(f"no COMPONENTS line for {register}")
open(f"{folder}/moved.def", "w").writelines(moved)
open(f"{folder}/unknown.def", "w").writelines(unknown)
PYTHON
[[ $? = 0 ]] || { echo "FAIL test-port-distance: the copies could not be written"; exit 1; }

failed=0
expect() {
  local want=$1 name=$2 file=$3 got=PASS
  $make check-port-distance CHECK_TOP="$top" CHECK_TOP_DEF="$file" CHECK_PORT_NAMES="$pattern" \
    CHECKS_BUILD="$folder/$name" > "$folder/$name.log" 2>&1 || got=FAIL
  grep -q "^$got " "$folder/$name.log" || got="$got without a verdict line"
  local verdict=ok
  [[ $got = "$want" ]] || { verdict=WRONG; failed=1; }
  echo "test port_distance_$name: $port, expected $want, got $got: $verdict"
  grep -E "^$pattern |^port distance .*: $pattern|cannot read" "$folder/$name.log" | sed 's/^/    /'
}
expect PASS original "$def"
expect FAIL moved "$folder/moved.def"
expect FAIL unknown_master "$folder/unknown.def"
[[ $failed = 0 ]] && echo "PASS test-port-distance" || echo "FAIL test-port-distance"
exit $failed

#!/bin/bash
set -u

# Bad input of the directed interval reads: the read port takes the half of a
# word from the address of the read accepted after it, which shows only when
# another read follows at once. The testbench's copy reads the table in pairs
# alone, without the sweep before them, so that every failure comes from the
# pairs. The same copy must pass on the unchanged RTL.
folder=${BUILD:-build}/interval_pairs_test
rm -rf "$folder"
mkdir -p "$folder/good" "$folder/fault" "$folder/tb" "$folder/tb_w"
cp rtl/*.sv "$folder/good/"
cp rtl/*.sv "$folder/fault/"
cp tb/*.sv "$folder/tb/"

python3 - "$folder" <<'PYTHON' || exit 1
import sys

folder = sys.argv[1]


def edit(path, old, new):
    with open(path) as stream:
        text = stream.read()
    if text.count(old) != 1:
        sys.exit(f"{path}: '{old.strip()}' found {text.count(old)} times")
    with open(path, "w") as stream:
        stream.write(text.replace(old, new))


edit(f"{folder}/fault/interval_read_port.sv", "interval_data <= read_data[pending_ram];",
     "interval_data <= read_data[{pending_ram[2:1], read_address[0]}];")
edit(f"{folder}/tb/voxel_sorter_tb.sv", "      read_table();\n      read_pairs();\n", "      read_pairs();\n")
with open(f"{folder}/tb/voxel_sorter_tb.sv") as stream:
    bench = stream.read()
with open(f"{folder}/tb_w/voxel_sorter_tb.sv", "w") as stream:
    stream.write("`define VOXEL_SORTER_W\n" + bench)
PYTHON

failed=0
expect() {
  local want=$1 name=$2 top=$3 rtl=$4 bench=$5
  local log=$folder/$name.log
  local got=PASS
  make --no-print-directory check-reset-rtl CHECKS_BUILD="$folder/$name" CHECK_TOP="$top" \
    CHECK_RTL="$(ls "$folder/$rtl"/*.sv | tr '\n' ' ')" CHECK_RESET_RUNS=six_camera \
    CHECK_BENCH="$(ls "$folder"/tb/*.sv | grep -v voxel_sorter_tb.sv | tr '\n' ' ') $folder/$bench/voxel_sorter_tb.sv" \
    > "$log" 2>&1 || got=FAIL
  local run=$folder/$name/check-reset-rtl/six_camera.log
  local pairs
  pairs=$(grep -c -E 'ERROR interval word [0-9]+ read' "$run" 2>/dev/null)
  if [ "$want" = FAIL ] && [ "$got" = FAIL ] && [ "${pairs:-0}" = 0 ]; then
    got="FAIL without a wrong interval word"
  fi
  local verdict=ok
  if [ "$got" != "$want" ]; then
    verdict=WRONG
    failed=1
  fi
  echo "test $name: expected $want, got $got, ${pairs:-0} wrong words: $verdict"
  grep -E 'ERROR|^read pairs|BENCH' "$run" 2>/dev/null | head -4 | sed 's/^/    /'
}

expect PASS base_good voxel_sorter good tb
expect FAIL base_fault voxel_sorter fault tb
expect PASS wide_good voxel_sorter_w good tb_w
expect FAIL wide_fault voxel_sorter_w fault tb_w

if [ $failed = 0 ]; then
  echo "PASS interval pairs: the half taken from the next read fails both products, and neither fails without it"
else
  echo "FAIL interval pairs"
fi
exit $failed

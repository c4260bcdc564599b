#!/bin/bash
set -u

# interval_ready's set condition against its faults. The testbench's clears
# always finish clear_done before the pass-empty window, so it can't see a
# dropped clear_done (design review B-9); this bench closes the window first.
# Each fault is one line of the frame controller changed in a copy, and the
# bench must fail on it and pass on the unchanged RTL.
folder=${BUILD:-build}/interval_ready_test
rm -rf "$folder"
mkdir -p "$folder"
line="      if ((state == CLEAR \&\& clear_done \&\& seen_empty) || (state == COPY \&\& copy_done)) begin"

# name, faulty form of the line (unchanged for good)
faults=(
  "good|$line"
  "clear_done_dropped|      if ((state == CLEAR \&\& seen_empty) || (state == COPY \&\& copy_done)) begin"
  "seen_empty_dropped|      if ((state == CLEAR \&\& clear_done) || (state == COPY \&\& copy_done)) begin"
  "clear_done_inverted|      if ((state == CLEAR \&\& !clear_done \&\& seen_empty) || (state == COPY \&\& copy_done)) begin"
)

failed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name new <<< "$fault"
  copy=$folder/$name/frame_controller.sv
  mkdir -p "$folder/$name"
  sed "s/^$line\$/$new/" rtl/frame_controller.sv > "$copy"
  changed=$(diff rtl/frame_controller.sv "$copy" | grep -c '^[<>]')
  want=FAIL
  if [ "$name" = good ]; then
    want=PASS
    [ "$changed" = 0 ] || { echo "FAIL test-interval-ready: the good copy differs"; exit 1; }
  else
    [ "$changed" = 2 ] || { echo "FAIL test-interval-ready: $name changed $changed lines, not one"; exit 1; }
  fi
  got=FAIL
  make --no-print-directory interval-ready-bench INTERVAL_READY_RTL="$copy" INTERVAL_READY_BUILD="$folder/$name" \
    > "$folder/$name.log" 2>&1 && got=PASS
  if [ "$got" = "$want" ]; then
    echo "ok    $name: $got"
  else
    echo "WRONG $name: $got, expected $want (log $folder/$name.log)"
    failed=1
  fi
done

if [ $failed = 0 ]; then
  echo "PASS test-interval-ready: the bench passes the frame controller and fails its three faults"
else
  echo "FAIL test-interval-ready"
  exit 1
fi

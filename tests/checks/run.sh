#!/bin/bash
set -u

folder=${CHECKS_BUILD:-build/checks}/tests
cases=$folder/cases
rm -rf "$folder"
mkdir -p "$cases"
python3 tests/checks/make_cases.py "$cases" || exit 1

failed=0
expect() {
  local want=$1 name=$2
  shift 2
  local log=$folder/$name.log
  local got=PASS
  $CHECK_MAKE CHECKS_BUILD="$folder/$name" "$@" > "$log" 2>&1 || got=FAIL
  if [ "$got" = PASS ] && ! grep -q '^PASS ' "$log"; then
    got="PASS without a PASS line"
  fi
  if [ "$got" = FAIL ] && ! grep -q '^FAIL ' "$log"; then
    got="FAIL without a FAIL line"
  fi
  local verdict=ok
  if [ "$got" != "$want" ]; then
    verdict=WRONG
    failed=1
  fi
  echo "test $name: expected $want, got $got: $verdict"
  grep -E '^(clock|timing|trunk|utilization|slvt|ir|chain|shift|reset|netlist|xor|gds|record|spares|Error|make: \*\*\*)[^:]*:' "$log" | sed 's/^/    /' | head -20
}

# small timing design
timing=(CHECK_TOP=small_top CHECK_PARTITION=small_block
  CHECK_TOP_SDC_func=$cases/timing/func.sdc CHECK_TOP_SDC_shift=$cases/timing/shift.sdc
  CHECK_PARTITION_SDC_func=$cases/timing/func.sdc CHECK_PARTITION_SDC_shift=$cases/timing/shift.sdc)
spef_top=(CHECK_TOP_SPEF_slow=$cases/timing/top.spef CHECK_TOP_SPEF_typical=$cases/timing/top.spef
  CHECK_TOP_SPEF_fast=$cases/timing/top.spef)
spef_block=(CHECK_PARTITION_SPEF_slow=$cases/timing/block.spef CHECK_PARTITION_SPEF_typical=$cases/timing/block.spef
  CHECK_PARTITION_SPEF_fast=$cases/timing/block.spef)
spef_heavy=(CHECK_PARTITION_SPEF_slow=$cases/timing/block_heavy_leaf.spef
  CHECK_PARTITION_SPEF_typical=$cases/timing/block_heavy_leaf.spef
  CHECK_PARTITION_SPEF_fast=$cases/timing/block_heavy_leaf.spef)

# the same top wrapped, with the blocks' instance names prefixed (u_wrap.u_block0)
wrapped=(CHECK_TOP_SPEF_slow=$cases/timing/top_wrapped.spef CHECK_TOP_SPEF_typical=$cases/timing/top_wrapped.spef
  CHECK_TOP_SPEF_fast=$cases/timing/top_wrapped.spef CHECK_PARTITION_NETLIST=$cases/timing/block.v)

# clock tree
expect PASS clock_tree_good check-clock-tree-top "${timing[@]}" "${spef_top[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top.v CHECK_PARTITION_NETLIST=$cases/timing/block.v
expect PASS clock_tree_block_good check-clock-tree-partition "${timing[@]}" "${spef_block[@]}" \
  CHECK_PARTITION_NETLIST=$cases/timing/block.v
expect FAIL clock_tree_late_register check-clock-tree-top "${timing[@]}" "${spef_top[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_late_register.v CHECK_PARTITION_NETLIST=$cases/timing/block.v \
  CHECK_MODES=func CHECK_CLOCK_CORNERS=slow
expect FAIL clock_tree_heavy_leaf check-clock-tree-top "${timing[@]}" "${spef_top[@]}" "${spef_heavy[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top.v CHECK_PARTITION_NETLIST=$cases/timing/block.v \
  CHECK_MODES=shift CHECK_CLOCK_CORNERS=fast
expect FAIL clock_tree_no_spef check-clock-tree-top "${timing[@]}" "${spef_block[@]}" \
  CHECK_TOP_SPEF_slow=$cases/timing/missing.spef CHECK_TOP_SPEF_typical=$cases/timing/missing.spef \
  CHECK_TOP_SPEF_fast=$cases/timing/missing.spef \
  CHECK_TOP_NETLIST=$cases/timing/top.v CHECK_PARTITION_NETLIST=$cases/timing/block.v \
  CHECK_MODES=func CHECK_CLOCK_CORNERS=slow
expect FAIL clock_tree_no_constraints check-clock-tree-top CHECK_TOP=small_top CHECK_PARTITION=small_block \
  "${spef_top[@]}" "${spef_block[@]}" CHECK_TOP_NETLIST=$cases/timing/top.v CHECK_PARTITION_NETLIST=$cases/timing/block.v \
  CHECK_MODES=func CHECK_CLOCK_CORNERS=slow
expect PASS clock_tree_wrapped_good check-clock-tree-top "${timing[@]}" "${wrapped[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_wrapped.v
expect FAIL clock_tree_wrapped_heavy_leaf check-clock-tree-top "${timing[@]}" "${wrapped[@]}" "${spef_heavy[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_wrapped.v CHECK_MODES=shift CHECK_CLOCK_CORNERS=fast
# The typical corner is read: the heavy leaf or a missing extraction there
# alone fails the check at its default corners.
expect FAIL clock_tree_heavy_leaf_typical check-clock-tree-partition "${timing[@]}" "${spef_block[@]}" \
  CHECK_PARTITION_SPEF_typical=$cases/timing/block_heavy_leaf.spef CHECK_PARTITION_NETLIST=$cases/timing/block.v \
  CHECK_MODES=func
expect FAIL clock_tree_no_typical_spef check-clock-tree-top "${timing[@]}" "${spef_top[@]}" "${spef_block[@]}" \
  CHECK_TOP_SPEF_typical=$cases/timing/missing.spef CHECK_TOP_NETLIST=$cases/timing/top.v \
  CHECK_PARTITION_NETLIST=$cases/timing/block.v CHECK_MODES=func

# flat timing
expect PASS flat_timing_good check-flat-timing "${timing[@]}" "${spef_top[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top.v CHECK_PARTITION_NETLIST=$cases/timing/block.v
expect FAIL flat_timing_slow_path check-flat-timing "${timing[@]}" "${spef_top[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top.v CHECK_PARTITION_NETLIST=$cases/timing/block_slow_path.v \
  CHECK_MODES=func CHECK_CORNERS=slow
expect FAIL flat_timing_hold check-flat-timing "${timing[@]}" "${spef_top[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_late_register.v CHECK_PARTITION_NETLIST=$cases/timing/block.v \
  CHECK_MODES=func CHECK_CORNERS=fast
expect PASS flat_timing_wrapped_good check-flat-timing "${timing[@]}" "${wrapped[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_wrapped.v
expect FAIL flat_timing_wrapped_hold check-flat-timing "${timing[@]}" "${wrapped[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_wrapped_late_register.v CHECK_MODES=func CHECK_CORNERS=fast
expect FAIL flat_timing_no_block check-flat-timing "${timing[@]}" "${wrapped[@]}" "${spef_block[@]}" \
  CHECK_TOP_NETLIST=$cases/timing/top_wrapped.v CHECK_PARTITION=other_block CHECK_MODES=func CHECK_CORNERS=slow

# trunk layers
lefs=CHECK_BLOCK_LEF=
expect PASS trunk_good check-trunk-top CHECK_TOP_DEF=$cases/layout/trunk.def $lefs
expect FAIL trunk_low_layers check-trunk-top CHECK_TOP_DEF=$cases/layout/trunk_low.def $lefs
expect FAIL trunk_unrouted check-trunk-top CHECK_TOP_DEF=$cases/layout/trunk_unrouted.def $lefs
expect FAIL trunk_no_def check-trunk-partition CHECK_PARTITION_DEF=$cases/layout/missing.def

# utilization and Vt
expect PASS utilization_good check-utilization-partition CHECK_PARTITION_DEF=$cases/layout/utilization.def
expect FAIL utilization_dense check-utilization-partition CHECK_PARTITION_DEF=$cases/layout/utilization_dense.def
expect FAIL utilization_slvt check-utilization-top CHECK_TOP_DEF=$cases/layout/utilization_slvt.def $lefs

# spare groups
# The same layout passes at the top with one register 34 um from a group, since
# the top's reach is the longer. Registers stand 5 um apart in these layouts,
# so a group must have 4 of them within 10 um.
spares=("CHECK_SPARE_SHARE=1.5 3" CHECK_PARTITION_SPARE_REACH=30 CHECK_TOP_SPARE_REACH=40 "CHECK_SPARE_NEAR=10 4")
expect PASS spares_good check-spares-partition "${spares[@]}" CHECK_PARTITION_DEF=$cases/layout/spares.def
expect PASS spares_top_good check-spares-top "${spares[@]}" CHECK_TOP_DEF=$cases/layout/spares.def $lefs
expect FAIL spares_far check-spares-partition "${spares[@]}" CHECK_PARTITION_DEF=$cases/layout/spares_far.def
expect PASS spares_far_top_reach check-spares-top "${spares[@]}" CHECK_TOP_DEF=$cases/layout/spares_far.def $lefs
expect FAIL spares_farther_top check-spares-top "${spares[@]}" CHECK_TOP_DEF=$cases/layout/spares_farther.def $lefs
expect FAIL spares_share_low check-spares-partition "${spares[@]}" \
  CHECK_PARTITION_DEF=$cases/layout/spares_one_group.def
expect FAIL spares_share_high check-spares-top "${spares[@]}" CHECK_TOP_DEF=$cases/layout/spares_four_groups.def $lefs
expect FAIL spares_lonely_top check-spares-top "${spares[@]}" CHECK_TOP_DEF=$cases/layout/spares_lonely.def $lefs
expect FAIL spares_no_group check-spares-partition "${spares[@]}" CHECK_PARTITION_DEF=$cases/layout/spares_none.def
expect FAIL spares_no_def check-spares-top "${spares[@]}" CHECK_TOP_DEF=$cases/layout/missing.def $lefs

# static drop of both levels
expect PASS ir_good check-ir-sum CHECK_PARTITION_REPORT=$cases/ir/partition.json CHECK_TOP_REPORT=$cases/ir/top.json
expect FAIL ir_high check-ir-sum CHECK_PARTITION_REPORT=$cases/ir/partition.json CHECK_TOP_REPORT=$cases/ir/top_high.json
expect FAIL ir_top_share check-ir-sum CHECK_PARTITION_REPORT=$cases/ir/partition.json \
  CHECK_TOP_REPORT=$cases/ir/top_over_share.json
expect FAIL ir_partition_share check-ir-sum CHECK_PARTITION_REPORT=$cases/ir/partition_over_share.json \
  CHECK_TOP_REPORT=$cases/ir/top.json
expect FAIL ir_not_run check-ir-sum CHECK_PARTITION_REPORT=$cases/ir/partition.json CHECK_TOP_REPORT=$cases/ir/top_no_ir.json

# scan shift
scan=(CHECK_PARTITION=scan_block CHECK_TOP=scan_top CHECK_MACRO_MODELS=)
expect PASS scan_block_good check-scan-partition "${scan[@]}" CHECK_PARTITION_NETLIST=$cases/scan/block.v
expect PASS scan_top_good check-scan-top "${scan[@]}" CHECK_TOP_SCAN_CLOCKS=clk \
  CHECK_TOP_NETLIST=$cases/scan/top.v CHECK_PARTITION_NETLIST=$cases/scan/block.v
expect PASS scan_top_wrapped_good check-scan-top "${scan[@]}" CHECK_TOP_SCAN_CLOCKS=clk \
  CHECK_TOP_NETLIST=$cases/scan/top_wrapped.v CHECK_PARTITION_NETLIST=$cases/scan/block.v
expect FAIL scan_top_wrapped_crossed check-scan-top "${scan[@]}" CHECK_TOP_SCAN_CLOCKS=clk \
  CHECK_TOP_NETLIST=$cases/scan/top_wrapped.v CHECK_PARTITION_NETLIST=$cases/scan/block_crossed.v
expect FAIL scan_crossed check-scan-partition "${scan[@]}" CHECK_PARTITION_NETLIST=$cases/scan/block_crossed.v
expect FAIL scan_stuck_enable check-scan-top "${scan[@]}" CHECK_TOP_SCAN_CLOCKS=clk \
  CHECK_TOP_NETLIST=$cases/scan/top.v CHECK_PARTITION_NETLIST=$cases/scan/block_stuck.v
expect PASS scan_spares check-scan-partition "${scan[@]}" "CHECK_SPARE_FLOPS=spare_*" \
  CHECK_PARTITION_NETLIST=$cases/scan/block_spares.v
expect FAIL scan_spares_unmatched check-scan-partition "${scan[@]}" "CHECK_SPARE_FLOPS=reserve_*" \
  CHECK_PARTITION_NETLIST=$cases/scan/block_spares.v
expect PASS scan_top_spares check-scan-top "${scan[@]}" CHECK_TOP_SCAN_CLOCKS=clk "CHECK_SPARE_FLOPS=spare_*" \
  CHECK_TOP_NETLIST=$cases/scan/top_spares.v CHECK_PARTITION_NETLIST=$cases/scan/block_spares.v

# reset runs
reset=(CHECK_TOP=reset_demo CHECK_BENCH=$cases/reset/demo_tb.sv CHECK_BENCH_TOP=reset_demo_tb CHECK_MACRO_MODELS=
  CHECK_BENCH_DEFINES=)
reset_wrapped=(CHECK_TOP=reset_demo_w CHECK_BENCH=$cases/reset/demo_tb.sv CHECK_BENCH_TOP=reset_demo_tb
  CHECK_MACRO_MODELS= CHECK_BENCH_DEFINES=RESET_DEMO_W)
expect PASS reset_rtl_good check-reset-rtl "${reset[@]}" CHECK_RTL=$cases/reset/demo.sv
expect FAIL reset_rtl_no_reset check-reset-rtl "${reset[@]}" CHECK_RTL=$cases/reset/demo_no_reset.sv
expect PASS reset_netlist_good check-reset-netlist "${reset[@]}" CHECK_SYNTH_NETLISTS=$cases/reset/demo_cells.v
expect FAIL reset_netlist_no_reset check-reset-netlist "${reset[@]}" CHECK_SYNTH_NETLISTS=$cases/reset/demo_cells_no_reset.v
expect PASS reset_rtl_wrapped_good check-reset-rtl "${reset_wrapped[@]}" \
  "CHECK_RTL=$cases/reset/demo.sv $cases/reset/demo_w.sv"
expect FAIL reset_rtl_wrapped_no_reset check-reset-rtl "${reset_wrapped[@]}" \
  "CHECK_RTL=$cases/reset/demo_no_reset.sv $cases/reset/demo_w.sv"
expect FAIL reset_rtl_no_configuration check-reset-rtl CHECK_TOP=reset_demo CHECK_BENCH=$cases/reset/demo_tb.sv \
  CHECK_BENCH_TOP=reset_demo_tb CHECK_MACRO_MODELS= CHECK_RTL=$cases/reset/demo.sv

# connection difference of the ECO netlist
eco=(CHECK_TOP=eco_top CHECK_BASE_NETLIST=$cases/eco/base.v)
expect PASS netlist_diff_good check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco.v \
  CHECK_ECO_EDITS=$cases/eco/eco.edits
expect PASS netlist_diff_unchanged check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/base.v \
  CHECK_ECO_EDITS=$cases/eco/none.edits
expect FAIL netlist_diff_unlisted_pin check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco_unlisted.v \
  CHECK_ECO_EDITS=$cases/eco/eco.edits
expect FAIL netlist_diff_no_edits check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco.v \
  CHECK_ECO_EDITS=$cases/eco/none.edits
expect FAIL netlist_diff_resized check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco_resized.v \
  CHECK_ECO_EDITS=$cases/eco/eco.edits
expect FAIL netlist_diff_unparsed check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco_attribute.v \
  CHECK_ECO_EDITS=$cases/eco/eco.edits
expect FAIL netlist_diff_escaped_bit check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco_escaped_bit.v \
  CHECK_ECO_EDITS=$cases/eco/eco.edits
expect FAIL netlist_diff_short_edit check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco.v \
  CHECK_ECO_EDITS=$cases/eco/eco_short_line.edits
expect FAIL netlist_diff_no_input check-netlist-diff "${eco[@]}" CHECK_ECO_NETLIST=$cases/eco/eco.v CHECK_ECO_EDITS=

# base layers of the ECO layout
xor=(CHECK_TOP=top CHECK_BASE_GDS=$cases/gds/base.gds CHECK_BASE_LAYERS=$cases/gds/layers.txt CHECK_XOR_THREADS=2
  CHECK_XOR_TILE=0.2)
expect PASS gds_xor_metal_edit check-gds-xor "${xor[@]}" CHECK_ECO_GDS=$cases/gds/metal.gds
expect PASS gds_xor_new_dates check-gds-xor "${xor[@]}" CHECK_ECO_GDS=$cases/gds/base_redated.gds CHECK_XOR_TILE=50
expect FAIL gds_xor_moved_cell check-gds-xor "${xor[@]}" CHECK_ECO_GDS=$cases/gds/moved.gds CHECK_XOR_TILE=50
expect FAIL gds_xor_active_shape check-gds-xor "${xor[@]}" CHECK_ECO_GDS=$cases/gds/active.gds
expect FAIL gds_xor_absent_layer check-gds-xor "${xor[@]}" CHECK_ECO_GDS=$cases/gds/metal.gds \
  CHECK_BASE_LAYERS=$cases/gds/layers_absent.txt
expect FAIL gds_xor_truncated check-gds-xor "${xor[@]}" CHECK_ECO_GDS=$cases/gds/truncated.gds
expect FAIL gds_xor_no_input check-gds-xor "${xor[@]}" CHECK_ECO_GDS=

# unchanged partition layout
equal=(CHECK_PARTITION=cell_library)
digest=$(cat "$cases/gds/base.digest")
expect PASS gds_equal_new_dates check-gds-equal "${equal[@]}" CHECK_PARTITION_GDS=$cases/gds/base_redated.gds \
  CHECK_PARTITION_BASE_GDS=$cases/gds/base.gds
expect PASS gds_equal_digest check-gds-equal "${equal[@]}" CHECK_PARTITION_GDS=$cases/gds/base_redated.gds \
  CHECK_PARTITION_GDS_DIGEST=$digest
expect FAIL gds_equal_metal_edit check-gds-equal "${equal[@]}" CHECK_PARTITION_GDS=$cases/gds/metal.gds \
  CHECK_PARTITION_BASE_GDS=$cases/gds/base.gds
expect FAIL gds_equal_digest_metal_edit check-gds-equal "${equal[@]}" CHECK_PARTITION_GDS=$cases/gds/metal.gds \
  CHECK_PARTITION_GDS_DIGEST=$digest
expect FAIL gds_equal_truncated check-gds-equal "${equal[@]}" CHECK_PARTITION_GDS=$cases/gds/truncated.gds \
  CHECK_PARTITION_BASE_GDS=$cases/gds/base.gds
expect FAIL gds_equal_no_reference check-gds-equal "${equal[@]}" CHECK_PARTITION_GDS=$cases/gds/base.gds

# rebuilt base against a release record
record=$cases/record
mkdir -p "$record"
printf 'partition\n' > "$record/one.def"
printf 'top\n' > "$record/two.def"
printf 'top, changed\n' > "$record/two_changed.def"
{
  echo "# a record of two levels"
  echo "$(sha256sum < "$record/one.def" | cut -d' ' -f1)  one/final.def"
  echo "$(sha256sum < "$record/two.def" | cut -d' ' -f1)  two/final.def"
} > "$record/good.sha256"
head -n 2 "$record/good.sha256" > "$record/short.sha256"
{ cat "$record/good.sha256"; echo "not a hash"; } > "$record/unparsed.sha256"
rec=(CHECK_PARTITION=one CHECK_TOP=two CHECK_PARTITION_DEF=$record/one.def)
expect PASS record_good check-base-record "${rec[@]}" CHECK_BASE_RECORD=$record/good.sha256 \
  CHECK_TOP_BASE_DEF=$record/two.def
expect FAIL record_changed check-base-record "${rec[@]}" CHECK_BASE_RECORD=$record/good.sha256 \
  CHECK_TOP_BASE_DEF=$record/two_changed.def
expect FAIL record_missing_name check-base-record "${rec[@]}" CHECK_BASE_RECORD=$record/short.sha256 \
  CHECK_TOP_BASE_DEF=$record/two.def
expect FAIL record_unparsed check-base-record "${rec[@]}" CHECK_BASE_RECORD=$record/unparsed.sha256 \
  CHECK_TOP_BASE_DEF=$record/two.def
expect FAIL record_no_def check-base-record "${rec[@]}" CHECK_BASE_RECORD=$record/good.sha256 \
  CHECK_TOP_BASE_DEF=$record/missing.def

if [ $failed = 0 ]; then
  echo "PASS test-own-checks"
else
  echo "FAIL test-own-checks"
fi
exit $failed

BUILD ?= $(CURDIR)/build
CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_PYTHON ?= python3

# levels and the final files of each
# The netlists and parasitics default to what the sign-off runs write; point
# these at the flow's final files to check a layout that sign-off has not seen.
# A top's checks run on CHECK_TOP, and make own-checks runs them once for each
# of CHECK_TOPS.
CHECK_PARTITION ?= sort_partition
CHECK_TOPS ?= voxel_sorter voxel_sorter_w
CHECK_TOP ?= $(firstword $(CHECK_TOPS))
CHECK_PARTITION_DEF ?= $(BUILD)/$(CHECK_PARTITION)/final.def
CHECK_TOP_DEF ?= $(BUILD)/$(CHECK_TOP)/final.def
CHECK_PARTITION_NETLIST ?= $(BUILD)/signoff/$(CHECK_PARTITION)/layout/final.v
CHECK_TOP_NETLIST ?= $(BUILD)/signoff/$(CHECK_TOP)/layout/final.v
CHECK_PARTITION_SPEF_slow ?= $(BUILD)/signoff/$(CHECK_PARTITION)/parasitics/SS.spef
CHECK_PARTITION_SPEF_typical ?= $(BUILD)/signoff/$(CHECK_PARTITION)/parasitics/TT.spef
CHECK_PARTITION_SPEF_fast ?= $(BUILD)/signoff/$(CHECK_PARTITION)/parasitics/FF.spef
CHECK_TOP_SPEF_slow ?= $(BUILD)/signoff/$(CHECK_TOP)/parasitics/SS.spef
CHECK_TOP_SPEF_typical ?= $(BUILD)/signoff/$(CHECK_TOP)/parasitics/TT.spef
CHECK_TOP_SPEF_fast ?= $(BUILD)/signoff/$(CHECK_TOP)/parasitics/FF.spef
CHECK_PARTITION_REPORT ?= $(BUILD)/signoff/$(CHECK_PARTITION)/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/$(CHECK_TOP)/report.json
CHECK_SYNTH_NETLISTS ?= $(BUILD)/$(CHECK_TOP)/1_synth.v $(BUILD)/$(CHECK_PARTITION)/1_synth.v
CHECK_BLOCK_LEF ?= $(BUILD)/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef

# modes and corners, with each mode's constraints as the level's sign-off
# configuration names them
# The clock check reads every corner that sign-off times; the flat timing
# check reads the slow and fast ones, where setup and hold bind.
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CHECK_CLOCK_CORNERS ?= slow typical fast
check_mode_sdc = $(shell $(CHECK_PYTHON) checks/configuration.py signoff/$(1).toml --mode $(2))
CHECK_PARTITION_SDC_func ?= $(call check_mode_sdc,$(CHECK_PARTITION),func)
CHECK_PARTITION_SDC_shift ?= $(call check_mode_sdc,$(CHECK_PARTITION),shift)
CHECK_TOP_SDC_func ?= $(call check_mode_sdc,$(CHECK_TOP),func)
CHECK_TOP_SDC_shift ?= $(call check_mode_sdc,$(CHECK_TOP),shift)

# kit views
CHECK_LIBERTY_slow = $(shell tclsh flow/common/platform.tcl slow)
CHECK_LIBERTY_typical = $(shell tclsh flow/common/platform.tcl typical)
CHECK_LIBERTY_fast = $(shell tclsh flow/common/platform.tcl fast)
CHECK_LEFS = $(shell echo 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
CHECK_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_MACRO_MODELS ?= $(sort $(wildcard tb/models/*.v))
CHECK_RTL ?= $(sort $(wildcard rtl/*.sv))
CHECK_BENCH ?= $(filter-out tb/voxel_sorter_tb.sv,$(sort $(wildcard tb/*.sv))) tb/voxel_sorter_tb.sv
CHECK_BENCH_TOP ?= voxel_sorter_tb
CHECK_RESET_RUNS ?= core_reset ahb_reset both_resets
CHECK_PARTITION_SCAN_CLOCKS ?= clk
CHECK_TOP_SCAN_CLOCKS ?= clk hclk

# limits
CHECK_INSERTION_PS ?= 595
CHECK_SKEW_PS ?= 100
CHECK_SLEW_PS ?= 40
CHECK_UTILIZATION ?= 52
CHECK_UTILIZATION_TOLERANCE ?= 2
CHECK_SLVT_PCT ?= 25
CHECK_TRUNK_PCT ?= 95
CHECK_PARTITION_TRUNK_LAYERS ?= M5 M6
CHECK_TOP_TRUNK_LAYERS ?= M6 M7
CHECK_IR_PCT ?= 3
CHECK_IR_PARTITION_PCT ?= 1
CHECK_IR_TOP_PCT ?= 2
CHECK_CHAIN_LIMIT ?= 1000
CHECK_PARTITION_SPARE_REACH ?= 30
CHECK_TOP_SPARE_REACH ?= 40
CHECK_SPARE_SHARE ?= 1.5 3
CHECK_SPARE_NEAR ?= 10 10
CHECK_SPARE_FLOPS ?= spare_*
CHECK_PORT_DISTANCE_UM ?= 25

# inputs of the metal-only ECO checks
# They stay empty here, so a check that is not given its files fails.
# A change stage writes the base's netlist and GDS beside its own, and the
# base release's record holds its final DEF hashes and the partition's GDS
# digest; the defaults name release 1.3's change on release 1.2's base.
CHECK_CHANGE ?= $(BUILD)/$(CHECK_TOP)/change
CHECK_BASE_NETLIST ?= $(CHECK_CHANGE)/base.v
CHECK_ECO_NETLIST ?= $(CHECK_CHANGE)/change.v
CHECK_ECO_EDITS ?= $(CHECK_CHANGE)/edits.txt
CHECK_BASE_GDS ?= $(CHECK_CHANGE)/base.gds
CHECK_ECO_GDS ?= $(BUILD)/$(CHECK_TOP)/final.gds
CHECK_BASE_RECORD ?= runs/release_1_2.sha256
CHECK_TOP_BASE_DEF ?= $(BUILD)/$(CHECK_TOP)/10_eco.def
CHECK_PARTITION_GDS ?= $(BUILD)/$(CHECK_PARTITION)/final.gds
CHECK_PARTITION_BASE_GDS ?=
CHECK_PARTITION_GDS_DIGEST ?= $(shell awk '$$2 == "$(CHECK_PARTITION)/final.gds.content" {print $$1}' $(CHECK_BASE_RECORD) 2>/dev/null)
CHECK_BASE_LAYERS ?= checks/base_layers.txt
CHECK_LAYER_NAMES ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
CHECK_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_XOR_THREADS ?= 4
CHECK_XOR_TILE ?= 50
CHECK_XOR_LIMIT ?= 10000

CHECK_PARTITION_TARGETS := check-clock-tree-partition check-trunk-partition check-utilization-partition \
  check-spares-partition check-scan-partition
CHECK_TOP_TARGETS := check-clock-tree-top check-flat-timing check-trunk-top check-utilization-top \
  check-spares-top check-ir-sum check-scan-top check-equivalence-top check-reset-rtl check-reset-netlist \
  check-port-distance
CHECK_TARGETS := $(CHECK_PARTITION_TARGETS) \
  $(foreach top,$(CHECK_TOPS),$(addsuffix -$(top),$(CHECK_TOP_TARGETS)))

# The checks of a metal-only change compare a changed layout with its base.
# Every layer of release 1.4 is built from the current RTL, so they are not
# among the release's checks; they stay for the next metal change, and make
# test-own-checks still sees each fail on a bad input.
CHECK_ECO_TARGETS := check-netlist-diff check-gds-xor check-gds-equal check-base-record check-change-equivalence

.PHONY: own-checks test-own-checks test-port-distance $(CHECK_TARGETS) $(CHECK_PARTITION_TARGETS) $(CHECK_TOP_TARGETS) \
  $(CHECK_ECO_TARGETS)

# every check, each run to its end
# Each top's checks write under a folder of their own, CHECKS_BUILD/<top>.
check_verdicts = $(foreach target,$(CHECK_PARTITION_TARGETS),$(CHECKS_BUILD)/$(target)/verdict) \
  $(foreach top,$(CHECK_TOPS),$(foreach target,$(CHECK_TOP_TARGETS),$(CHECKS_BUILD)/$(top)/$(target)/verdict))
own-checks:
	@rm -f $(check_verdicts)
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECK_TARGETS) || status=1; \
	echo "own checks:"; \
	for verdict in $(check_verdicts); do \
	  cat $$verdict 2>/dev/null || { echo "FAIL $$verdict: missing"; status=1; }; \
	done; \
	exit $$status

# the top's checks on each top level
define check_top_level
$$(addsuffix -$(1),$$(CHECK_TOP_TARGETS)): %-$(1):
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$* CHECK_TOP=$(1) CHECKS_BUILD=$$(CHECKS_BUILD)/$(1)
endef
$(foreach top,$(CHECK_TOPS),$(eval $(call check_top_level,$(top))))

# timing sessions
# One session for each mode and corner, since each corner's views are read
# alone. Arguments: script, target, top module, netlists, the name of the
# level's parasitics variables (the corner appended), constraints for func,
# for shift, the corners, and, when not empty, that the partition's
# parasitics are read under each of its instances.
define check_sessions
	@rm -rf $(CHECKS_BUILD)/$(2) && mkdir -p $(CHECKS_BUILD)/$(2)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(8); do \
	    log=$(CHECKS_BUILD)/$(2)/$${mode}_$${corner}.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_WORK=$(CHECKS_BUILD)/$(2)/work CHECK_TOP=$(3) \
	    CHECK_NETLISTS="$(4)" CHECK_SDC_func="$(6)" CHECK_SDC_shift="$(7)" \
	    $(foreach corner,$(8),CHECK_SPEF_$(corner)="$($(5)_$(corner))" \
	      CHECK_BLOCK_SPEF_$(corner)="$(if $(9),$(call check_block_spef,$(corner)))" \
	      CHECK_LIBERTY_$(corner)="$(CHECK_LIBERTY_$(corner))") \
	    CHECK_INSERTION_PS=$(CHECK_INSERTION_PS) CHECK_SKEW_PS=$(CHECK_SKEW_PS) CHECK_SLEW_PS=$(CHECK_SLEW_PS) \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/$(1).tcl > $$log 2>&1 || status=1; \
	    grep -E '^(parasitics|clock|timing|Error|PASS|FAIL)' $$log || true; \
	    grep -q '^PASS ' $$log || { status=1; grep -q '^FAIL ' $$log || echo "FAIL $(2) $$mode $$corner: the session ended early, see $$log"; }; \
	  done; \
	done; \
	$(call check_verdict,$(2))
endef

# the last line of a target: its verdict and level, also kept for the summary
check_level = $(if $(findstring -partition,$(1)),$(CHECK_PARTITION),$(CHECK_TOP))
define check_verdict
	verdict=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	echo "$$verdict $(1) $(call check_level,$(1))" | tee $(CHECKS_BUILD)/$(1)/verdict; \
	exit $$status
endef

# clock tree: insertion delay, skew and slew
check_block_spef = $(CHECK_PARTITION) $(CHECK_PARTITION_SPEF_$(1))

check-clock-tree-partition:
	$(call check_sessions,clock_tree,$@,$(CHECK_PARTITION),$(CHECK_PARTITION_NETLIST),CHECK_PARTITION_SPEF,$(CHECK_PARTITION_SDC_func),$(CHECK_PARTITION_SDC_shift),$(CHECK_CLOCK_CORNERS))

check-clock-tree-top:
	$(call check_sessions,clock_tree,$@,$(CHECK_TOP),$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),CHECK_TOP_SPEF,$(CHECK_TOP_SDC_func),$(CHECK_TOP_SDC_shift),$(CHECK_CLOCK_CORNERS),block)

# setup and hold across the hierarchy
check-flat-timing:
	$(call check_sessions,flat_timing,$@,$(CHECK_TOP),$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),CHECK_TOP_SPEF,$(CHECK_TOP_SDC_func),$(CHECK_TOP_SDC_shift),$(CHECK_CORNERS),block)

# layout files: one script on the final DEF
# Arguments: target, command line.
define check_layout
	@rm -rf $(CHECKS_BUILD)/$(1) && mkdir -p $(CHECKS_BUILD)/$(1)
	@status=0; $(2) > $(CHECKS_BUILD)/$(1)/check.log 2>&1 || status=1; \
	cat $(CHECKS_BUILD)/$(1)/check.log; \
	$(call check_verdict,$(1))
endef

check-trunk-partition:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/trunk_layers.py --def $(CHECK_PARTITION_DEF) --lef $(CHECK_LEFS) \
	  --level $(CHECK_PARTITION) --layers $(CHECK_PARTITION_TRUNK_LAYERS) --share $(CHECK_TRUNK_PCT))

check-trunk-top:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/trunk_layers.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS) $(CHECK_BLOCK_LEF) \
	  --level $(CHECK_TOP) --layers $(CHECK_TOP_TRUNK_LAYERS) --share $(CHECK_TRUNK_PCT))

check-utilization-partition:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/utilization.py --def $(CHECK_PARTITION_DEF) --lef $(CHECK_LEFS) \
	  --level $(CHECK_PARTITION) --utilization $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE) \
	  --slvt-limit $(CHECK_SLVT_PCT))

check-utilization-top:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/utilization.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS) $(CHECK_BLOCK_LEF) \
	  --level $(CHECK_TOP) --slvt-limit $(CHECK_SLVT_PCT))

# spare groups: area share, distance from every register, and the registers
# near every group
check-spares-partition:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/spares.py --def $(CHECK_PARTITION_DEF) --lef $(CHECK_LEFS) \
	  --level $(CHECK_PARTITION) --reach $(CHECK_PARTITION_SPARE_REACH) --share $(CHECK_SPARE_SHARE) \
	  --near $(CHECK_SPARE_NEAR))

check-spares-top:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/spares.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS) $(CHECK_BLOCK_LEF) \
	  --level $(CHECK_TOP) --reach $(CHECK_TOP_SPARE_REACH) --share $(CHECK_SPARE_SHARE) \
	  --near $(CHECK_SPARE_NEAR))

# distance from every port to the registers of its cone
# Named alone, the target runs once for each of CHECK_TOPS; given CHECK_TOP, on
# that top only.
ifeq ($(origin CHECK_TOP),command line)
check-port-distance:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/port_distance.py --def $(CHECK_TOP_DEF) --lef $(CHECK_LEFS) \
	  $(CHECK_BLOCK_LEF) --partition $(CHECK_PARTITION) --level $(CHECK_TOP) --limit $(CHECK_PORT_DISTANCE_UM) \
	  $(if $(CHECK_PORT_NAMES),--ports '$(CHECK_PORT_NAMES)') --json $(CHECKS_BUILD)/$@/ports.json \
	  --registers-out $(CHECKS_BUILD)/$@/registers.txt)
else
check-port-distance:
	@status=0; for top in $(CHECK_TOPS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-port-distance-$$top || status=1; \
	done; exit $$status
endif

# a scatter register moved 30 um away from its pin in a copy of the final DEF
test-port-distance:
	CHECK_MAKE="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" CHECK_TOP=$(CHECK_TOP) \
	  CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECKS_BUILD=$(CHECKS_BUILD)/$(CHECK_TOP) tests/port_distance/run.sh

# static drop of both levels added per rail, and each level's share
check-ir-sum:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/ir_budget.py --partition $(CHECK_PARTITION_REPORT) \
	  --top $(CHECK_TOP_REPORT) --limit $(CHECK_IR_PCT) --partition-limit $(CHECK_IR_PARTITION_PCT) \
	  --top-limit $(CHECK_IR_TOP_PCT))

# the top's final netlist proved equal to its RTL, by make eqcheck-top
check-equivalence-top:
	@rm -rf $(CHECKS_BUILD)/$@ && mkdir -p $(CHECKS_BUILD)/$@
	@status=0; log=$(CHECKS_BUILD)/$@/check.log; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck-top EQUIVALENCE_LEVEL=$(CHECK_TOP) \
	  > $$log 2>&1 || { status=1; tail -n 20 $$log; }; \
	for step in change_scan change_rtl; do \
	  verdict=$$(sed -n -E 's/^.*Verdict: ([^:]*).*$$/\1/p' $(BUILD)/$(CHECK_TOP)/equivalence/$$step.log 2>/dev/null); \
	  echo "equivalence $(CHECK_TOP) $$step: $${verdict:-no verdict}"; \
	done; \
	$(call check_verdict,$@)

# simulations
# The tools include defines simulate (four-state, from X) and simulate_gates
# (the same with the cells' timing off), each called with a file list, a top
# module and plusargs.
check_simulator = $(if $(value $(1)),,@mkdir -p $(CHECKS_BUILD)/$@ && \
  echo "FAIL $@: the tools include defines no $(1)" | tee $(CHECKS_BUILD)/$@/verdict && exit 1)

# scan shift through every chain, traced from the netlist
# Arguments: target, top module, netlists, clock ports.
define check_scan
	@rm -rf $(CHECKS_BUILD)/$(1) && mkdir -p $(CHECKS_BUILD)/$(1)
	@status=0; \
	$(CHECK_PYTHON) checks/scan_chains.py prepare --level $(2) --top $(2) --netlist $(3) --clock $(4) \
	  --models $(CHECK_CELL_MODELS) --extra-files $(CHECK_MACRO_MODELS) --limit $(CHECK_CHAIN_LIMIT) \
	  --spares $(foreach pattern,$(CHECK_SPARE_FLOPS),'$(pattern)') --work $(CHECKS_BUILD)/$(1) > $(CHECKS_BUILD)/$(1)/trace.log 2>&1 || status=1; \
	cat $(CHECKS_BUILD)/$(1)/trace.log; \
	if [ -s $(CHECKS_BUILD)/$(1)/files.f ]; then \
	  simulation=0; \
	  $(call simulate_gates,$(CHECKS_BUILD)/$(1)/files.f,scan_shift_tb,) > $(CHECKS_BUILD)/$(1)/shift.log 2>&1 || simulation=$$?; \
	  $(CHECK_PYTHON) checks/scan_chains.py judge --level $(2) --work $(CHECKS_BUILD)/$(1) \
	    --log $(CHECKS_BUILD)/$(1)/shift.log --status $$simulation || status=1; \
	fi; \
	$(call check_verdict,$(1))
endef

check-scan-partition:
	$(call check_simulator,simulate_gates)
	$(call check_scan,$@,$(CHECK_PARTITION),$(CHECK_PARTITION_NETLIST),$(CHECK_PARTITION_SCAN_CLOCKS))

check-scan-top:
	$(call check_simulator,simulate_gates)
	$(call check_scan,$@,$(CHECK_TOP),$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),$(CHECK_TOP_SCAN_CLOCKS))

# the testbench's reset runs, four-state from X
# The testbench takes the macros that the level's design description gives it
# (VOXEL_SORTER_W), unless CHECK_BENCH_DEFINES is set.
# Arguments: target, simulator function, file list options.
check_bench_defines = $(if $(filter undefined,$(origin CHECK_BENCH_DEFINES)), \
  defines=$$($(CHECK_PYTHON) checks/configuration.py signoff/$(CHECK_TOP).toml --defines) || status=1, \
  defines="$(CHECK_BENCH_DEFINES)")

define check_resets
	@rm -rf $(CHECKS_BUILD)/$(1) && mkdir -p $(CHECKS_BUILD)/$(1)
	@status=0; runs=; \
	$(check_bench_defines); \
	[ $$status = 0 ] && $(CHECK_PYTHON) checks/reset_runs.py files --top $(CHECK_TOP) --models $(CHECK_CELL_MODELS) $(3) \
	  --macros $(CHECK_MACRO_MODELS) --bench $(CHECK_BENCH) --define $$defines --work $(CHECKS_BUILD)/$(1) \
	  --output $(CHECKS_BUILD)/$(1)/files.f || status=1; \
	if [ $$status = 0 ]; then \
	  for run in $(CHECK_RESET_RUNS); do \
	    simulation=0; \
	    $(call $(2),$(CHECKS_BUILD)/$(1)/files.f,$(CHECK_BENCH_TOP),+test=$$run) \
	      > $(CHECKS_BUILD)/$(1)/$$run.log 2>&1 || simulation=$$?; \
	    runs="$$runs $$run:$$simulation:$(CHECKS_BUILD)/$(1)/$$run.log"; \
	  done; \
	  $(CHECK_PYTHON) checks/reset_runs.py judge --view $(1) --run $$runs || status=1; \
	fi; \
	$(call check_verdict,$(1))
endef

check-reset-rtl:
	$(call check_simulator,simulate)
	$(call check_resets,$@,simulate,--rtl $(CHECK_RTL))

check-reset-netlist:
	$(call check_simulator,simulate_gates)
	$(call check_resets,$@,simulate_gates,--netlist $(CHECK_SYNTH_NETLISTS))

# metal-only ECO of the top
# A listing can run to many thousands of lines when the inputs are far apart, so
# only its head is shown and the whole stays in the log.
check_missing = $(strip $(foreach variable,$(1),$(if $(strip $($(variable))),,$(variable))))
check_required = $(if $(call check_missing,$(1)),@mkdir -p $(CHECKS_BUILD)/$@ && \
  echo "FAIL $@: no value for $(call check_missing,$(1))" | tee $(CHECKS_BUILD)/$@/verdict && exit 1)

define check_listing
	@rm -rf $(CHECKS_BUILD)/$(1) && mkdir -p $(CHECKS_BUILD)/$(1)
	@status=0; log=$(CHECKS_BUILD)/$(1)/check.log; \
	$(2) > $$log 2>&1 || status=1; \
	lines=$$(wc -l < $$log); \
	if [ $$lines -le 200 ]; then cat $$log; else \
	  head -n 198 $$log; echo "... $$((lines - 200)) lines more in $$log"; tail -n 2 $$log; \
	fi; \
	$(call check_verdict,$(1))
endef

# the rebuilt base against release 1.2's record
check-base-record:
	$(call check_layout,$@,$(CHECK_PYTHON) checks/release_record.py --record $(CHECK_BASE_RECORD) --label base \
	  --file $(CHECK_PARTITION)/final.def=$(CHECK_PARTITION_DEF) --file $(CHECK_TOP)/final.def=$(CHECK_TOP_BASE_DEF))

# the changed top proved equal to the current RTL (make eqcheck-top)
check-change-equivalence:
	@rm -rf $(CHECKS_BUILD)/$@ && mkdir -p $(CHECKS_BUILD)/$@
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck-top EQUIVALENCE_LEVEL=$(CHECK_TOP) > $(CHECKS_BUILD)/$@/check.log 2>&1 || status=1; \
	grep -h "Verdict" $(BUILD)/$(CHECK_TOP)/equivalence/change_*.log 2>/dev/null | sed 's/^.*Verdict/equivalence: verdict/' || status=1; \
	$(call check_verdict,$@)

check-netlist-diff:
	$(call check_required,CHECK_BASE_NETLIST CHECK_ECO_NETLIST CHECK_ECO_EDITS)
	$(call check_listing,$@,$(CHECK_PYTHON) checks/netlist_diff.py --base $(CHECK_BASE_NETLIST) \
	  --eco $(CHECK_ECO_NETLIST) --edits $(CHECK_ECO_EDITS) --top $(CHECK_TOP))

check-gds-xor:
	$(call check_required,CHECK_BASE_GDS CHECK_ECO_GDS CHECK_BASE_LAYERS CHECK_LAYER_NAMES CHECK_KLAYOUT_PYTHON)
	$(call check_listing,$@,$(CHECK_KLAYOUT_PYTHON) checks/gds_xor.py --base $(CHECK_BASE_GDS) --eco $(CHECK_ECO_GDS) \
	  --layers $(CHECK_BASE_LAYERS) --layer-names $(CHECK_LAYER_NAMES) --top $(CHECK_TOP) \
	  --threads $(CHECK_XOR_THREADS) --tile $(CHECK_XOR_TILE) --limit $(CHECK_XOR_LIMIT) --name $(CHECK_TOP))

check-gds-equal:
	$(call check_required,CHECK_PARTITION_GDS)
	$(call check_listing,$@,$(CHECK_PYTHON) checks/gds_equal.py $(CHECK_PARTITION_GDS) \
	  $(if $(CHECK_PARTITION_BASE_GDS),--reference $(CHECK_PARTITION_BASE_GDS)) \
	  $(if $(CHECK_PARTITION_GDS_DIGEST),--digest $(CHECK_PARTITION_GDS_DIGEST)) --name $(CHECK_PARTITION))

# bad and good inputs of every check
test-own-checks:
	CHECK_MAKE="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" CHECKS_BUILD=$(CHECKS_BUILD) \
	  tests/checks/run.sh

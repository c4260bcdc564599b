SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

REPO := $(CURDIR)
THREADS := 4
BUILD := $(REPO)/build
export FLOW_HOME

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))

PARTITION := sort_partition
TOP := voxel_sorter
DERIVATIVE := voxel_sorter_w
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
SCAN_SCRIPTS := $(sort $(wildcard flow/scan/*.tcl))
LIBERTY_SLOW = $(shell tclsh flow/common/platform.tcl slow)

.PHONY: views handoff-partition handoff-top check-handoff-sdc test-handoff-sdc
.PHONY: all lint synth-partition floorplan-partition pdn-partition scan-partition gpl-partition spares-partition \
  place-partition cts-partition grt-partition route-partition final-partition views-partition abstract-partition eco-top eqcheck-partition check-floorplan-partition test-check-floorplan test-flow-checks \
  synth-top floorplan-top pdn-top scan-top gpl-top spares-top place-top cts-top grt-top route-top final-top views-top \
  check-floorplan-top clean-partition eqcheck-top test-eqcheck-top test-grade test-scatter-stage FORCE \
  synth-w floorplan-w pdn-w scan-w gpl-w spares-w place-w cts-w grt-w route-w eco-w final-w views-w
all: place-partition abstract-partition

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so stages follow
# content and not dates.
define stamp
	@mkdir -p $(@D)/logs
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# A level with a base level (LEVEL_BASE) takes each stage script, floorplan
# part and its settings from the base where it has none of its own.
stage_script = $(firstword $(wildcard flow/$(1)/$(2)) flow/$(or $($(1)_BASE),$(1))/$(2))
level_settings = $(wildcard flow/$(1)/settings.tcl $(if $($(1)_BASE),flow/$($(1)_BASE)/settings.tcl))
floorplan_parts = $(sort $(wildcard flow/$(1)/floorplan_*.tcl $(if $($(1)_BASE),flow/$($(1)_BASE)/floorplan_*.tcl)))
# the port scripts that the stage scripts source, inputs of every stage
port_parts = $(sort $(wildcard flow/$(1)/port_*.tcl $(if $($(1)_BASE),flow/$($(1)_BASE)/port_*.tcl)))

# The synthesis script can't read its libraries' files, so it gets the
# typical-only ones by name.
typical_only = $(shell tclsh constraints/typical_only.tcl $(LIBERTY_SLOW) $(1))

# stages of one level: synthesis, then the router's stage scripts, each restarting
# from the database that the stage before it saved
# Settings for one run are read after the level's own, from FLOW_SETTINGS for
# every level or <level>_FLOW_SETTINGS for one.
define level_rules
$(1)_BUILD := $(BUILD)/$(1)
$(1)_SDC ?= constraints/$(1)_func.sdc
$(1)_RUN_SETTINGS = $$(or $$($(1)_FLOW_SETTINGS),$$(FLOW_SETTINGS))
$(1)_ENV = LEVEL=$(1) BUILD=$$($(1)_BUILD) THREADS=$(THREADS) SDC=$$(abspath $$($(1)_SDC)) \
  $$(if $$($(1)_RUN_SETTINGS),FLOW_SETTINGS=$$(abspath $$($(1)_RUN_SETTINGS)))
$(1)_INPUTS = $$(FLOW_COMMON) constraints/grade.tcl constraints/typical_only.tcl $$($(1)_SDC) $$(call level_settings,$(1)) \
  $$(call port_parts,$(1)) \
  $$($(1)_RUN_SETTINGS) $$($(1)_BLOCK_VIEWS) $$($(1)_LAYOUT_VIEWS)

$$($(1)_BUILD)/1_synth.stamp: $$(RTL) $$($(1)_SDC) constraints/grade.tcl constraints/typical_only.tcl tools/synthesize.tcl \
  flow/common/platform.tcl $$($(1)_BLOCK_VIEWS) FORCE
	$$(call stamp,$$($(1)_SDC))
$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/1_synth.stamp
	TYPICAL_ONLY_LIBRARIES="$$(call typical_only,$$($(1)_BLOCK_LIBS))" \
	  $$(call synthesize,$$($(1)_BUILD),$(1),$$(addprefix $(REPO)/,$$(RTL)),$$(abspath $$($(1)_SDC)),$$($(1)_BLOCK_LIBS),$$($(1)_BLOCKS))

$$($(1)_BUILD)/2_floorplan.stamp: $$($(1)_BUILD)/1_synth.v $$(call stage_script,$(1),floorplan.tcl) $$(call floorplan_parts,$(1)) \
  $$(SCAN_SCRIPTS) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/2_floorplan.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/2_floorplan.log,$$(call stage_script,$(1),floorplan.tcl))

$$($(1)_BUILD)/3_pdn.stamp: $$($(1)_BUILD)/2_floorplan.odb $$(call stage_script,$(1),pdn.tcl) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/3_pdn.odb: $$($(1)_BUILD)/3_pdn.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/3_pdn.log,$$(call stage_script,$(1),pdn.tcl))

$$($(1)_BUILD)/4_scan.stamp: $$($(1)_BUILD)/3_pdn.odb $$(call stage_script,$(1),scan.tcl) $$(SCAN_SCRIPTS) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/4_scan.odb: $$($(1)_BUILD)/4_scan.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/4_scan.log,$$(call stage_script,$(1),scan.tcl))

$$($(1)_BUILD)/5_gpl.stamp: $$($(1)_BUILD)/4_scan.odb $$(call stage_script,$(1),gpl.tcl) $$(SCAN_SCRIPTS) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/5_gpl.odb: $$($(1)_BUILD)/5_gpl.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/5_gpl.log,$$(call stage_script,$(1),gpl.tcl))

$$($(1)_BUILD)/6_place.stamp: $$($(1)_BUILD)/5_gpl.odb $$(call stage_script,$(1),place.tcl) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/6_place.odb: $$($(1)_BUILD)/6_place.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/6_place.log,$$(call stage_script,$(1),place.tcl))

$$($(1)_BUILD)/6_spares.stamp: $$($(1)_BUILD)/6_place.odb $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/6_spares.odb: $$($(1)_BUILD)/6_spares.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/6_spares.log,flow/common/spares.tcl)
endef

# clock tree, routing and the final layout, each stage restarting from the one before
define route_rules
$$($(1)_BUILD)/7_cts.stamp: $$($(1)_BUILD)/6_spares.odb $$(call stage_script,$(1),cts.tcl) $$($(1)_INPUTS) \
  $$($(1)_CTS_MATCH) FORCE
	$$(stamp)
$$($(1)_BUILD)/7_cts.odb: $$($(1)_BUILD)/7_cts.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/7_cts.log,$$(call stage_script,$(1),cts.tcl))

$$($(1)_BUILD)/8_grt.stamp: $$($(1)_BUILD)/7_cts.odb $$(call stage_script,$(1),grt.tcl) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/8_grt.odb: $$($(1)_BUILD)/8_grt.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/8_grt.log,$$(call stage_script,$(1),grt.tcl))

$$($(1)_BUILD)/9_route.stamp: $$($(1)_BUILD)/8_grt.odb $$(call stage_script,$(1),route.tcl) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/9_route.odb: $$($(1)_BUILD)/9_route.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/9_route.log,$$(call stage_script,$(1),route.tcl))

$$($(1)_BUILD)/final.stamp: $$($(1)_BUILD)/9_route.odb $$(call stage_script,$(1),final.tcl) $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/final.gds: $$($(1)_BUILD)/final.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/final.log,$$(call stage_script,$(1),final.tcl))
$$($(1)_BUILD)/final.def: $$($(1)_BUILD)/final.gds ;
$$($(1)_BUILD)/final.png: $$($(1)_BUILD)/final.gds flow/common/picture.tcl
	DEF=$$($(1)_BUILD)/final.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$$$USER \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $$($(1)_BUILD)/logs/final_picture.log 2>&1

# hand-off views of the routed level, a session for each corner
# The LEF and the partition's Liberty are timed on the router's extraction,
# which the final stage leaves in views/, because both tops were built and
# signed off with the partition's views from it. The hand-off SPEF replaces
# that file afterwards, so the views read a copy taken right after the final
# stage.
$$($(1)_BUILD)/views.stamp: $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/router.spef flow/common/abstract.tcl $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/views/$(1).lef: $$($(1)_BUILD)/views.stamp
	$$($(1)_ENV) CORNER=slow VIEWS=lef STAGE=final SPEF=$$($(1)_BUILD)/router.spef VIEWS_DIR=$$($(1)_BUILD)/views \
	  $$(call route,$$($(1)_BUILD)/logs/views_lef.log,flow/common/abstract.tcl)
$$($(1)_BUILD)/views/$(1)_%.lib: $$($(1)_BUILD)/views.stamp
	$$($(1)_ENV) CORNER=$$* VIEWS=liberty STAGE=final SPEF=$$($(1)_BUILD)/router.spef VIEWS_DIR=$$($(1)_BUILD)/views \
	  $$(call route,$$($(1)_BUILD)/logs/views_$$*.log,flow/common/abstract.tcl)
endef

VIEW_CORNERS := slow typical fast

# the top reads the routed partition through its hand-off views
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views
$(TOP)_BLOCK_VIEWS = $(PARTITION_VIEWS)/$(PARTITION).lef $(PARTITION_VIEWS)/$(PARTITION)_slow.lib \
  $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
$(TOP)_BLOCK_LIBS = $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
$(TOP)_BLOCKS = $(PARTITION)

# The derivative is the top with the interval table in four 256x256 SRAMs. It
# keeps the top's constraints, partition views and pins.
$(DERIVATIVE)_BASE := $(TOP)
$(DERIVATIVE)_SDC := constraints/$(TOP)_func.sdc
$(DERIVATIVE)_func_SDC := constraints/$(TOP)_func.sdc
$(DERIVATIVE)_shift_SDC := constraints/$(TOP)_shift.sdc
$(DERIVATIVE)_BLOCK_VIEWS = $($(TOP)_BLOCK_VIEWS)
$(DERIVATIVE)_BLOCK_LIBS = $($(TOP)_BLOCK_LIBS)
$(DERIVATIVE)_BLOCKS = $($(TOP)_BLOCKS)
$(DERIVATIVE)_LAYOUT_VIEWS = release/1.5/$(TOP).lef
# The trial that keeps the port cells at the base's places
# (flow/voxel_sorter_w/settings_port_places.tcl) reads the base's final DEF.
$(DERIVATIVE)_LAYOUT_VIEWS += $(if $($(DERIVATIVE)_FLOW_SETTINGS),$(BUILD)/$(TOP)/final.def $(wildcard flow/$(DERIVATIVE)/port_*))

# The derivative's port clock groups and mean clk arrival are matched to the
# base's of the same build, at the clock tree stage and in the routed ECO.
$(DERIVATIVE)_CTS_MATCH = $(BUILD)/$(TOP)/reports/7_cts_port_clocks.txt
$(DERIVATIVE)_ECO_MATCH = $(BUILD)/$(TOP)/reports/10_eco_port_clocks.txt
$(BUILD)/$(TOP)/reports/7_cts_port_clocks.txt: $(BUILD)/$(TOP)/7_cts.odb ;
$(BUILD)/$(TOP)/reports/10_eco_port_clocks.txt: $(BUILD)/$(TOP)/10_eco.odb ;

# Both tops place their pins as release 1.5's LEF has them.
$(TOP)_LAYOUT_VIEWS = release/1.5/$(TOP).lef

$(eval $(call level_rules,$(PARTITION)))
$(eval $(call level_rules,$(TOP)))
$(eval $(call level_rules,$(DERIVATIVE)))
$(eval $(call route_rules,$(PARTITION)))
$(eval $(call route_rules,$(TOP)))
$(eval $(call route_rules,$(DERIVATIVE)))

# A top's final layout comes from a scripted ECO on its routed database.
define eco_rules
$$($(1)_BUILD)/10_eco.stamp: $$($(1)_BUILD)/9_route.odb $$(call stage_script,$(1),eco.tcl) $$($(1)_INPUTS) \
  $$($(1)_ECO_MATCH) FORCE
	$$(stamp)
$$($(1)_BUILD)/10_eco.odb: $$($(1)_BUILD)/10_eco.stamp
	$$($(1)_ENV) $$(call route,$$($(1)_BUILD)/logs/10_eco.log,$$(call stage_script,$(1),eco.tcl))
$$($(1)_BUILD)/final.stamp: $$($(1)_BUILD)/10_eco.odb
endef
$(eval $(call eco_rules,$(TOP)))
$(eval $(call eco_rules,$(DERIVATIVE)))

P := $($(PARTITION)_BUILD)

synth-partition: $(P)/1_synth.v
floorplan-partition: $(P)/2_floorplan.odb
pdn-partition: $(P)/3_pdn.odb
scan-partition: $(P)/4_scan.odb
gpl-partition: $(P)/5_gpl.odb
spares-partition: $(P)/6_spares.odb
place-partition: $(P)/6_spares.odb $(P)/place.png
cts-partition: $(P)/7_cts.odb
grt-partition: $(P)/8_grt.odb
route-partition: $(P)/9_route.odb
final-partition: $(P)/final.gds $(P)/final.png
views-partition: $(P)/final.gds $(P)/views/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(P)/views/$(PARTITION)_$(corner).lib)

synth-top: $($(TOP)_BUILD)/1_synth.v
floorplan-top: $($(TOP)_BUILD)/2_floorplan.odb
pdn-top: $($(TOP)_BUILD)/3_pdn.odb
scan-top: $($(TOP)_BUILD)/4_scan.odb
gpl-top: $($(TOP)_BUILD)/5_gpl.odb
spares-top: $($(TOP)_BUILD)/6_spares.odb
place-top: $($(TOP)_BUILD)/6_spares.odb
cts-top: $($(TOP)_BUILD)/7_cts.odb
grt-top: $($(TOP)_BUILD)/8_grt.odb
route-top: $($(TOP)_BUILD)/9_route.odb
eco-top: $($(TOP)_BUILD)/10_eco.odb
final-top: $($(TOP)_BUILD)/final.gds $($(TOP)_BUILD)/final.png
views-top: $($(TOP)_BUILD)/final.gds $($(TOP)_BUILD)/views/$(TOP).lef $($(TOP)_BUILD)/views/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$($(TOP)_BUILD)/views/$(TOP)_$(corner).spef)

W := $($(DERIVATIVE)_BUILD)

synth-w: $(W)/1_synth.v
floorplan-w: $(W)/2_floorplan.odb
pdn-w: $(W)/3_pdn.odb
scan-w: $(W)/4_scan.odb
gpl-w: $(W)/5_gpl.odb
spares-w: $(W)/6_spares.odb
place-w: $(W)/6_spares.odb
cts-w: $(W)/7_cts.odb
grt-w: $(W)/8_grt.odb
route-w: $(W)/9_route.odb
eco-w: $(W)/10_eco.odb
final-w: $(W)/final.gds $(W)/final.png
views-w: $(W)/final.gds $(W)/views/$(DERIVATIVE).lef $(W)/views/$(DERIVATIVE).v \
  $(foreach corner,$(VIEW_CORNERS),$(W)/views/$(DERIVATIVE)_$(corner).spef)

# A top's final stage also writes its netlist, and its picture needs the
# partition's LEF.
$($(TOP)_BUILD)/views/$(TOP).v: $($(TOP)_BUILD)/final.gds ;
$(W)/views/$(DERIVATIVE).v: $(W)/final.gds ;
$($(TOP)_BUILD)/final.png $(W)/final.png: export BLOCK_LEFS = $(PARTITION_VIEWS)/$(PARTITION).lef

# rest of the hand-off views of every level
# Each level adds the parasitics that sign-off extracts, a netlist with every
# cell and the constraints of each mode and corner, and each top its timing
# models. The constraints are checked against the project's on the routed
# level. The derivative top reuses the partition's views as they are.
HANDOFF_TOPS := $(TOP) $(DERIVATIVE)
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := $(sort $(wildcard flow/views/*.tcl))
T := $($(TOP)_BUILD)

$(P)/views/$(PARTITION).v: $(P)/final.gds ;

# constraints of a level and mode, constraints/<level>_<mode>.sdc unless set
handoff_sdc = $(or $($(1)_$(2)_SDC),constraints/$(1)_$(2).sdc)

# The constraints are written and checked in OpenROAD, as sign-off times, on
# the routed DEF with the LEFs read, so that the port budgets count from the
# register that sign-off picks.
timer = openroad -no_init -no_splash -threads $(THREADS) -exit $(2) > $(1) 2>&1

# port slacks of a hand-off file against the project's constraints: level,
# mode, corner, hand-off file, report
port_slacks = $(call timer,$(1),flow/views/port_slacks.tcl)
define check_handoff
	rm -f $(5).project $(5).handoff
	$($(1)_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) MODE=$(2) CORNER=$(3) SDC=$(abspath $(call handoff_sdc,$(1),$(2))) \
	  SLACKS=$(abspath $(5)).project $(call port_slacks,$($(1)_BUILD)/logs/handoff_$(2)_$(3)_project.log)
	$($(1)_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) CORNER=$(3) HANDOFF_SDC=$(abspath $(4)) \
	  SLACKS=$(abspath $(5)).handoff $(call port_slacks,$($(1)_BUILD)/logs/handoff_$(2)_$(3)_handoff.log)
	tclsh flow/views/compare_slacks.tcl $(5).project $(5).handoff | tee $(5).log
	mv $(5).log $(5)
endef

# The hand-off SPEF is extracted from the routed DEF with the commands and
# rules that sign-off uses, and replaces the router's extraction that the
# final stage writes under the same names. The copy of the router's file is
# taken first, and a hand-off file in its place stops the copy.
define handoff_rules
$(1)_BUILD ?= $(BUILD)/$(1)
$$($(1)_BUILD)/router.spef: $$($(1)_BUILD)/final.gds
	@if grep -q -m 1 '^\*PROGRAM "OpenROAD"' $$($(1)_BUILD)/views/$(1)_slow.spef; then \
	  echo "$$($(1)_BUILD)/views/$(1)_slow.spef is the hand-off extraction, not the final stage's"; exit 1; fi
	cp $$($(1)_BUILD)/views/$(1)_slow.spef $$@

$$($(1)_BUILD)/parasitics.stamp: $$($(1)_BUILD)/final.def flow/views/parasitics.tcl $$($(1)_INPUTS) FORCE
	$$(stamp)
$$($(1)_BUILD)/views/$(1)_slow.spef $$($(1)_BUILD)/views/$(1)_typical.spef $$($(1)_BUILD)/views/$(1)_fast.spef &: \
  $$($(1)_BUILD)/parasitics.stamp $$($(1)_BUILD)/router.spef
	$$($(1)_ENV) PARTITION_VIEWS=$$(PARTITION_VIEWS) $$(call timer,$$($(1)_BUILD)/logs/views_parasitics.log,flow/views/parasitics.tcl)

$$($(1)_BUILD)/handoff.stamp: $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/final.def $$(HANDOFF_SCRIPTS) \
  $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_BUILD)/views/$(1)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$$(call handoff_sdc,$(1),$$(mode))) $$($(1)_INPUTS) $(2) FORCE
	$$(stamp)
$$($(1)_BUILD)/views/$(1)_physical.v: $$($(1)_BUILD)/handoff.stamp
	$$($(1)_ENV) NETLIST=$$@ $$(call route,$$($(1)_BUILD)/logs/views_physical.log,flow/views/netlist.tcl)
$$($(1)_BUILD)/views/$(1)_%.sdc: $$($(1)_BUILD)/handoff.stamp
	$$($(1)_ENV) PARTITION_VIEWS=$$(PARTITION_VIEWS) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SDC=$$(abspath $$(call handoff_sdc,$(1),$$(word 1,$$(subst _, ,$$*)))) HANDOFF_SDC=$$@ \
	  $$(call timer,$$($(1)_BUILD)/logs/views_$$*_sdc.log,flow/views/handoff_sdc.tcl)
$$($(1)_BUILD)/reports/handoff_%.rpt: $$($(1)_BUILD)/views/$(1)_%.sdc
	$$(call check_handoff,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$$<,$$@)
endef

# timing models of a top, a session for each corner, on the hand-off SPEF
define top_model_rules
$$(foreach corner,$$(VIEW_CORNERS),$$($(1)_BUILD)/views/$(1)_$$(corner).lib): $$($(1)_BUILD)/views/$(1)_%.lib: $$($(1)_BUILD)/handoff.stamp
	$$($(1)_ENV) PARTITION_VIEWS=$$(PARTITION_VIEWS) CORNER=$$* LIBERTY=$$@ \
	  $$(call route,$$($(1)_BUILD)/logs/views_$$*_liberty.log,flow/views/timing_model.tcl)
endef

$(eval $(call handoff_rules,$(PARTITION)))
$(foreach top,$(HANDOFF_TOPS),$(eval $(call handoff_rules,$(top),$(PARTITION_VIEWS)/$(PARTITION)_typical.lib)))
$(foreach top,$(HANDOFF_TOPS),$(eval $(call top_model_rules,$(top))))

# every hand-off file of a level
# A top's timing models come from the rules above, the partition's from its
# views stage.
handoff_files = $($(1)_BUILD)/final.gds $($(1)_BUILD)/views/$(1).lef $($(1)_BUILD)/views/$(1).v \
  $($(1)_BUILD)/views/$(1)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$($(1)_BUILD)/views/$(1)_$(corner).lib $($(1)_BUILD)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$($(1)_BUILD)/views/$(1)_$(mode)_$(corner).sdc \
  $($(1)_BUILD)/reports/handoff_$(mode)_$(corner).rpt))
.PHONY: views-derivative handoff-derivative
handoff-partition: $(call handoff_files,$(PARTITION))
handoff-top: $(call handoff_files,$(TOP))
handoff-derivative: $(call handoff_files,$(DERIVATIVE))
views-derivative: handoff-derivative
views: handoff-partition handoff-top handoff-derivative check-dropin-lef check-port-arcs

# the hand-off check on a file given by name, which must fail on a bad one
check-handoff-sdc:
	$(call check_handoff,$(CHECK_LEVEL),$(CHECK_MODE),$(CHECK_CORNER),$(CHECK_SDC),$(CHECK_REPORT))

test-handoff-sdc: $(P)/views/$(PARTITION)_func_slow.sdc
	tests/handoff_sdc/run.sh

# release references of the base top, copied from the build folder of the
# release's own commit (RELEASE_BUILD) into release/<version>/
RELEASE_VERSION ?= 1.5
RELEASE_COMMIT ?= afbea86
RELEASE_DIR := release/$(RELEASE_VERSION)
.PHONY: release-views
release-views: flow/views/release_views.py
	@test -n "$(RELEASE_BUILD)" || { echo "FAIL: RELEASE_BUILD names no build folder"; exit 1; }
	python3 flow/views/release_views.py --views $(RELEASE_BUILD)/$(TOP)/views --level $(TOP) \
	  --release $(RELEASE_VERSION) --commit $(RELEASE_COMMIT) --corners $(VIEW_CORNERS) --output $(RELEASE_DIR)

# Both products are drop-ins for release 1.5: each LEF must have that
# release's size and the same pins, each with its direction, use, layers,
# shapes and places. The derivative is also held to the base of the same
# build.
.PHONY: check-dropin-lef test-dropin-lef
DROPIN_RELEASE_LEF ?= $(RELEASE_DIR)/$(TOP).lef
DROPIN_BASE_LEF ?= $(T)/views/$(TOP).lef
DROPIN_LEF ?= $(W)/views/$(DERIVATIVE).lef
DROPIN_REPORT ?= $(W)/reports/dropin_lef.rpt
check-dropin-lef: $(DROPIN_RELEASE_LEF) $(DROPIN_BASE_LEF) $(DROPIN_LEF) flow/views/dropin_lef.py
	@mkdir -p $(dir $(DROPIN_REPORT))
	python3 flow/views/dropin_lef.py --release $(DROPIN_RELEASE_LEF) --release-name "release $(RELEASE_VERSION)" \
	  --base $(DROPIN_BASE_LEF) --derivative $(DROPIN_LEF) | tee $(DROPIN_REPORT).log
	mv $(DROPIN_REPORT).log $(DROPIN_REPORT)

test-dropin-lef: $(DROPIN_RELEASE_LEF)
	RELEASE_LEF=$(DROPIN_RELEASE_LEF) tests/dropin_lef/run.sh

# In every corner each port arc of the derivative's timing model must be
# within 5 ps of the base top's in the direction that costs the chip, and each
# clock pin's min and max tree path within 5 ps either way. The base is the
# base top's model from the same commit, or a release's models given as
# PORT_ARC_BASE (the path without _<corner>.lib).
.PHONY: check-port-arcs test-port-arcs
PORT_ARC_LIMIT_PS := 5
PORT_ARC_BASE ?= $(T)/views/$(TOP)
PORT_ARC_MODEL ?= $(W)/views/$(DERIVATIVE)
PORT_ARC_REPORT ?= $(W)/reports/port_arcs.rpt
check-port-arcs: $(foreach corner,$(VIEW_CORNERS),$(PORT_ARC_BASE)_$(corner).lib $(PORT_ARC_MODEL)_$(corner).lib) \
  flow/views/port_arcs.py
	@mkdir -p $(dir $(PORT_ARC_REPORT))
	status=0; python3 flow/views/port_arcs.py --limit $(PORT_ARC_LIMIT_PS) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(PORT_ARC_BASE)_$(corner).lib $(PORT_ARC_MODEL)_$(corner).lib) \
	  > $(PORT_ARC_REPORT).log || status=1; \
	if grep -q '^Worst cost by class' $(PORT_ARC_REPORT).log; then sed -n '/^Worst cost by class/,$$p' $(PORT_ARC_REPORT).log; \
	  else cat $(PORT_ARC_REPORT).log; fi; \
	mv $(PORT_ARC_REPORT).log $(PORT_ARC_REPORT); exit $$status

test-port-arcs: $(foreach corner,$(VIEW_CORNERS),$(PORT_ARC_BASE)_$(corner).lib)
	BASE_MODEL=$(PORT_ARC_BASE) tests/port_arcs/run.sh

# The base top's timing models of this build against a release's
# (RELEASE_MODEL, the path without _<corner>.lib): the largest change of each
# class and corner on either side, and every arc against the budget of its
# port in the func mode's hand-off constraints of the same corner.
.PHONY: port-arcs-against-release test-port-arcs-against-release
RELEASE_MODEL ?= $(RELEASE_DIR)/$(TOP)
RELEASE_ARCS_MODEL ?= $(T)/views/$(TOP)
RELEASE_ARCS_REPORT ?= $(T)/reports/port_arcs_against_release.rpt
port-arcs-against-release: $(foreach corner,$(VIEW_CORNERS),$(RELEASE_MODEL)_$(corner).lib \
  $(RELEASE_ARCS_MODEL)_$(corner).lib $(RELEASE_ARCS_MODEL)_func_$(corner).sdc) \
  flow/views/release_arcs.py flow/views/port_arcs.py
	@mkdir -p $(dir $(RELEASE_ARCS_REPORT))
	python3 flow/views/release_arcs.py --release "release $(RELEASE_VERSION)" \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(RELEASE_MODEL)_$(corner).lib \
	  $(RELEASE_ARCS_MODEL)_$(corner).lib $(RELEASE_ARCS_MODEL)_func_$(corner).sdc) | tee $(RELEASE_ARCS_REPORT).log
	mv $(RELEASE_ARCS_REPORT).log $(RELEASE_ARCS_REPORT)

test-port-arcs-against-release: $(foreach corner,$(VIEW_CORNERS),$(RELEASE_MODEL)_$(corner).lib \
  $(RELEASE_MODEL)_func_$(corner).sdc)
	RELEASE_MODEL=$(RELEASE_MODEL) tests/release_arcs/run.sh

# picture of the placed partition
$(P)/place.png: $(P)/6_spares.odb flow/common/picture.tcl
	DEF=$(P)/6_spares.def IMAGE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER \
	  openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(P)/logs/picture.log 2>&1

# pictures of the spare groups among the registers of both final layouts
CELL_LEFS = $(shell echo 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
.PHONY: spare-pictures
spare-pictures: $(P)/final.gds $($(TOP)_BUILD)/final.gds flow/reports/spare_picture.py
	$(PYTHON_EXE) flow/reports/spare_picture.py --def $(P)/final.def --lef $(CELL_LEFS) --output $(P)/spares.png
	$(PYTHON_EXE) flow/reports/spare_picture.py --def $($(TOP)_BUILD)/final.def --lef $(CELL_LEFS) \
	  $(PARTITION_VIEWS)/$(PARTITION).lef --output $($(TOP)_BUILD)/spares.png

# where the top's scatter and crossbar stages stand along their data flow
.PHONY: pipeline-places
pipeline-places: $($(TOP)_BUILD)/final.gds flow/reports/pipeline_places.tcl
	$($(TOP)_ENV) STAGE=final $(call route,$($(TOP)_BUILD)/logs/pipeline_places.log,flow/reports/pipeline_places.tcl)

# path classes of both levels at a stage (PATH_STAGE, default 8_grt)
PATH_STAGE ?= 8_grt
.PHONY: path-classes
path-classes: $(P)/$(PATH_STAGE).odb $($(TOP)_BUILD)/$(PATH_STAGE).odb flow/reports/path_classes.tcl
	$($(PARTITION)_ENV) STAGE=$(PATH_STAGE) PATHS=20000 $(call route,$(P)/logs/path_classes.log,flow/reports/path_classes.tcl)
	$($(TOP)_ENV) STAGE=$(PATH_STAGE) PATHS=20000 $(call route,$($(TOP)_BUILD)/logs/path_classes.log,flow/reports/path_classes.tcl)

# reports of a routed top (REPORT_LEVEL, default the derivative): the mean clk
# arrival at the registers at each corner and the read arcs of the SRAMs at
# SS, one corner a session, on the parasitics of the sign-off run in
# SIGNOFF_OUT where given; and the strip's paths at a stage (PATH_STAGE)
REPORT_LEVEL ?= $(DERIVATIVE)
R := $($(REPORT_LEVEL)_BUILD)
report_spef = $(if $(SIGNOFF_OUT),SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(1).spef)
.PHONY: clock-arrival sram-read-path strip-paths
clock-arrival: $(R)/final.gds flow/reports/clock_arrival.tcl
	$($(REPORT_LEVEL)_ENV) CORNER=slow $(call report_spef,SS) REPORT=$(R)/reports/clock_arrival_slow.rpt \
	  $(call timer,$(R)/logs/clock_arrival_slow.log,flow/reports/clock_arrival.tcl)
	$($(REPORT_LEVEL)_ENV) CORNER=typical $(call report_spef,TT) REPORT=$(R)/reports/clock_arrival_typical.rpt \
	  $(call timer,$(R)/logs/clock_arrival_typical.log,flow/reports/clock_arrival.tcl)
	$($(REPORT_LEVEL)_ENV) CORNER=fast $(call report_spef,FF) REPORT=$(R)/reports/clock_arrival_fast.rpt \
	  $(call timer,$(R)/logs/clock_arrival_fast.log,flow/reports/clock_arrival.tcl)
	cat $(R)/reports/clock_arrival_slow.rpt $(R)/reports/clock_arrival_typical.rpt $(R)/reports/clock_arrival_fast.rpt
sram-read-path: $(R)/final.gds flow/reports/sram_read_path.tcl
	$($(REPORT_LEVEL)_ENV) CORNER=slow $(call report_spef,SS) REPORT=$(R)/reports/sram_read_path_slow.rpt \
	  $(call timer,$(R)/logs/sram_read_path.log,flow/reports/sram_read_path.tcl)
	sed -n '1,/^$$/p' $(R)/reports/sram_read_path_slow.rpt
strip-paths: $(R)/$(PATH_STAGE).odb flow/reports/strip_paths.tcl
	$($(REPORT_LEVEL)_ENV) STAGE=$(PATH_STAGE) $(call route,$(R)/logs/strip_paths_$(PATH_STAGE).log,flow/reports/strip_paths.tcl)
	cat $(R)/reports/strip_paths_$(PATH_STAGE).rpt

# clock arrival at the port registers that the port distance check finds,
# against the mean arrival of their clock, by interface and side, at each
# corner; R may name a copy of a level's build, whose layout is then read
PORT_REGISTERS = $(R)/reports/port_registers.txt
port_clock_session = $($(REPORT_LEVEL)_ENV) BUILD=$(abspath $(R)) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  CORNER=$(1) $(call report_spef,$(2)) REGISTERS=$(abspath $(PORT_REGISTERS)) REPORT=$(R)/reports/port_clocks_$(1).rpt \
  $(call timer,$(R)/logs/port_clocks_$(1).log,flow/reports/port_clocks.tcl)
.PHONY: port-clocks
port-clocks: $(R)/final.gds flow/reports/port_clocks.tcl checks/port_distance.py
	@mkdir -p $(R)/reports $(R)/logs
	rm -f $(PORT_REGISTERS)
	python3 checks/port_distance.py --def $(R)/final.def --lef $(CELL_LEFS) $(PARTITION_VIEWS)/$(PARTITION).lef \
	  --partition $(PARTITION) --level $(REPORT_LEVEL) --registers-out $(PORT_REGISTERS) \
	  > $(R)/reports/port_distance.rpt || test -s $(PORT_REGISTERS)
	$(call port_clock_session,slow,SS)
	$(call port_clock_session,typical,TT)
	$(call port_clock_session,fast,FF)
	grep -h '^group ' $(R)/reports/port_clocks_slow.rpt $(R)/reports/port_clocks_typical.rpt $(R)/reports/port_clocks_fast.rpt

# global-route congestion of a level (REPORT_LEVEL) at a stage
# (CONGESTION_STAGE): a picture of the wires' share of the free tracks by
# gcell, and the worst gcells by layer in the top, the strip and the SRAM
# pairs' pin channels
CONGESTION_STAGE ?= 8_grt
CONGESTION_USAGE = $(R)/reports/congestion_$(CONGESTION_STAGE).txt
.PHONY: congestion-map
congestion-map: $(R)/$(CONGESTION_STAGE).odb flow/reports/congestion_map.tcl flow/reports/congestion_map.py
	$($(REPORT_LEVEL)_ENV) STAGE=$(CONGESTION_STAGE) USAGE=$(CONGESTION_USAGE) \
	  $(call route,$(R)/logs/congestion_$(CONGESTION_STAGE).log,flow/reports/congestion_map.tcl)
	python3 flow/reports/congestion_map.py --usage $(CONGESTION_USAGE) --title "$(REPORT_LEVEL) $(CONGESTION_STAGE), " \
	  --output $(R)/congestion_$(CONGESTION_STAGE).png --report $(R)/reports/congestion_$(CONGESTION_STAGE).rpt

# power of the spare cells at the typical corner, against the level's
.PHONY: spare-power
spare-power: $(P)/final.gds $($(TOP)_BUILD)/final.gds flow/reports/spare_power.tcl
	$($(PARTITION)_ENV) CORNER=typical $(call route,$(P)/logs/spare_power.log,flow/reports/spare_power.tcl)
	$($(TOP)_ENV) CORNER=typical PARTITION_VIEWS=$(PARTITION_VIEWS) $(call route,$($(TOP)_BUILD)/logs/spare_power.log,flow/reports/spare_power.tcl)
	tail -n 1 $(P)/reports/spare_power.rpt $($(TOP)_BUILD)/reports/spare_power.rpt

# abstract views for the top, a session for each corner
ABSTRACT_CORNERS := slow fast
$(P)/abstract.stamp: $(P)/6_spares.odb flow/common/abstract.tcl $($(PARTITION)_INPUTS) FORCE
	$(stamp)
$(P)/$(PARTITION).lef: $(P)/abstract.stamp
	$($(PARTITION)_ENV) CORNER=slow VIEWS=lef $(call route,$(P)/logs/abstract_lef.log,flow/common/abstract.tcl)
$(P)/$(PARTITION)_%.lib: $(P)/abstract.stamp
	$($(PARTITION)_ENV) CORNER=$* VIEWS=liberty $(call route,$(P)/logs/abstract_$*.log,flow/common/abstract.tcl)
abstract-partition: $(P)/$(PARTITION).lef $(foreach corner,$(ABSTRACT_CORNERS),$(P)/$(PARTITION)_$(corner).lib)

# floorplan and scan targets of the placed partition
check-floorplan-partition: $(P)/6_spares.odb
	$($(PARTITION)_ENV) CHECK_DEF=$(or $(CHECK_DEF),$(P)/6_spares.def) $(call route_shown,$(P)/logs/check_floorplan.log,flow/check_floorplan.tcl)

check-floorplan-top: $($(TOP)_BUILD)/6_spares.odb
	$($(TOP)_ENV) CHECK_DEF=$(or $(CHECK_DEF),$($(TOP)_BUILD)/6_spares.def) $(call route_shown,$($(TOP)_BUILD)/logs/check_floorplan.log,flow/check_floorplan_top.tcl)

test-check-floorplan: $(P)/6_spares.odb
	tests/check_floorplan/run.sh

# the stages stop on constraints that match nothing or leave ends untimed, and on SRAMs that overlap
test-flow-checks:
	tests/flow_checks/run.sh

# the grade finds the typical-only SRAM views by their contents and stops on an SRAM left without its derate
test-grade:
	tests/grade/run.sh

# each assertion of the scatter output stage fails first on its own one-line fault
test-scatter-stage:
	tests/scatter_stage/run.sh

# interval_ready's set condition with the pass-empty window closing before
# the clear is done, which the testbench never makes (design review B-9)
INTERVAL_READY_RTL ?= rtl/frame_controller.sv
INTERVAL_READY_BUILD ?= $(BUILD)/interval_ready
.PHONY: interval-ready-bench test-interval-ready
interval-ready-bench:
	@mkdir -p $(INTERVAL_READY_BUILD)
	printf '%s\n' $(abspath $(INTERVAL_READY_RTL)) $(abspath tests/interval_ready/bench.sv) > $(INTERVAL_READY_BUILD)/files.f
	cd $(INTERVAL_READY_BUILD) && $(call simulate,files.f,interval_ready_tb,) > bench.log 2>&1; \
	  cat bench.log | tail -n 5; grep -q '^INTERVAL-READY PASS' bench.log
test-interval-ready:
	tests/interval_ready/run.sh

# equivalence of the placed, stitched netlist with the RTL
# The synthesized netlist is proved equal to the RTL with the synthesis hints,
# which pair the registers behind inferred clock gates. A view of the placed
# netlist with its scan flops drawn as plain flops behind multiplexers is proved
# equal to the synthesized netlist, and the placed netlist to that view, both
# register by register. The checker refuses paths through links, so it runs in
# the resolved folder.
EQUIVALENCE_STAGE ?= 6_spares
eqcheck-partition: $(P)/$(EQUIVALENCE_STAGE).odb
	folder=$$(realpath $(P))/equivalence && rm -rf "$$folder" && mkdir -p "$$folder/inputs" && \
	$($(PARTITION)_ENV) STAGE=$(EQUIVALENCE_STAGE) NETLIST=$$folder/inputs/netlist.v SCAN_MUX_NETLIST=$$folder/inputs/scan_mux.v \
	  REMOVE_PORTS=scan_out $(call route,$(P)/logs/equivalence_netlist.log,flow/equivalence/write_scan_mux_view.tcl) && \
	$($(PARTITION)_ENV) STAGE=2_floorplan NETLIST=$$folder/inputs/synth.v \
	  REMOVE_PORTS=scan_out $(call route,$(P)/logs/equivalence_synth.log,flow/common/write_netlist.tcl) && \
	cp -r $(P)/synth_hints "$$folder/inputs/synth_hints" && \
	$(call reference,$(PARTITION),$(LIBERTY_SLOW),$$folder/inputs/reference.v,$(RTL)) && \
	for step in scan synth rtl; do \
	  $(call equivalence_job,$$step,$(PARTITION),$(shell tclsh flow/common/platform.tcl slow quoted),$$folder) || exit 1; \
	done && \
	$(call equivalence,$$folder,scan) && \
	$(call equivalence,$$folder,synth) && \
	$(call equivalence,$$folder,rtl)

# equivalence of the top with the current RTL
# The top's netlist is proved equal to its scan-mux view register by register,
# and the view equal to the RTL with the partitions and SRAMs as boxes. The
# hints of the top's synthesis pair the registers and clock gates, which a
# metal change keeps. EQUIVALENCE_LEVEL names the top level to prove.
EQUIVALENCE_TOP_STAGE ?= final
EQUIVALENCE_LEVEL ?= $(TOP)
EQUIVALENCE_BUILD := $(BUILD)/$(EQUIVALENCE_LEVEL)
top_equivalence_inputs = rm -rf $(1) && mkdir -p $(1)/inputs && \
  $($(EQUIVALENCE_LEVEL)_ENV) STAGE=$(EQUIVALENCE_TOP_STAGE) NETLIST=$(1)/inputs/netlist.v SCAN_MUX_NETLIST=$(1)/inputs/scan_mux.v \
    REMOVE_PORTS=scan_out $(call route,$(EQUIVALENCE_BUILD)/logs/$(2).log,flow/equivalence/write_scan_mux_view.tcl) && \
  cp -r $(EQUIVALENCE_BUILD)/synth_hints $(1)/inputs/synth_hints && \
  $(call reference_boxed,$(EQUIVALENCE_LEVEL),$(LIBERTY_SLOW),$(1)/inputs/reference.v,$(RTL),$(PARTITION)) && \
  for step in change_scan change_rtl; do \
    $(call equivalence_job,$$step,$(EQUIVALENCE_LEVEL),$(shell tclsh flow/common/platform.tcl slow quoted),$(1)) || exit 1; \
  done

eqcheck-top: $(EQUIVALENCE_BUILD)/$(EQUIVALENCE_TOP_STAGE).odb
	folder=$$(realpath $(EQUIVALENCE_BUILD))/equivalence && \
	$(call top_equivalence_inputs,$$folder,equivalence_netlist) && \
	$(call equivalence,$$folder,change_scan) && \
	$(call equivalence,$$folder,change_rtl)

# bad inputs of the top's proof
# The buffer or inverter that drives one output port is swapped for its
# opposite, once in the netlist and its view alike, which only the proof
# against the RTL can see, and once in the netlist alone, which the register
# by register step must see. A refusal, an undecided proof or a difference
# found at another point fails the test.
EQUIVALENCE_TEST_PORT ?= ahb_hresp
test-eqcheck-top: $(EQUIVALENCE_BUILD)/$(EQUIVALENCE_TOP_STAGE).odb
	folder=$$(realpath $(EQUIVALENCE_BUILD))/equivalence_test && rm -rf $$folder && \
	$(call top_equivalence_inputs,$$folder/both,equivalence_test_netlist) && \
	cp -r $$folder/both $$folder/netlist_only && \
	python3 tests/equivalence/invert_port.py --port $(EQUIVALENCE_TEST_PORT) \
	  $$folder/both/inputs/netlist.v $$folder/both/inputs/scan_mux.v && \
	python3 tests/equivalence/invert_port.py --port $(EQUIVALENCE_TEST_PORT) $$folder/netlist_only/inputs/netlist.v && \
	status=0 && \
	{ ( $(call equivalence,$$folder/both,change_scan) ) || \
	  { echo "FAIL test-eqcheck-top $(EQUIVALENCE_LEVEL): the netlist and its view, changed alike, were not proved equal"; status=1; }; } && \
	{ ( $(call equivalence_differs,$$folder/both,change_rtl,$(EQUIVALENCE_TEST_PORT)) ) || \
	  { echo "FAIL test-eqcheck-top $(EQUIVALENCE_LEVEL): the changed netlist was not shown to differ from the RTL at $(EQUIVALENCE_TEST_PORT)"; status=1; }; } && \
	{ ( $(call equivalence_differs,$$folder/netlist_only,change_scan,$(EQUIVALENCE_TEST_PORT)) ) || \
	  { echo "FAIL test-eqcheck-top $(EQUIVALENCE_LEVEL): the netlist changed alone was not shown to differ from its view at $(EQUIVALENCE_TEST_PORT)"; status=1; }; } && \
	for log in both/change_scan both/change_rtl netlist_only/change_scan; do \
	  echo "$$log:"; $(call equivalence_verdict,$$folder/$$log.log) || echo "no verdict"; \
	done && \
	if [ $$status = 0 ]; then echo "PASS test-eqcheck-top $(EQUIVALENCE_LEVEL): both steps find the inverted $(EQUIVALENCE_TEST_PORT)"; else exit 1; fi

# equivalence of the base top's RTL with release 1.4's
# One netlist of the current RTL, with every register kept and the partitions
# as boxes, is proved against the reference of each RTL, so the two are equal
# at every output and at the pins of the partitions and SRAMs. The release's
# RTL is read from git. The test changes one line of the release's copy, and
# the proof against it must then find the difference at that output.
BASE_RTL_RELEASE ?= fca837d
base_rtl_inputs = rm -rf $(1) && mkdir -p $(1)/inputs/release && \
  for file in $$(git ls-tree --name-only $(BASE_RTL_RELEASE) rtl/); do \
    git show $(BASE_RTL_RELEASE):$$file > $(1)/inputs/release/$$(basename $$file) || exit 1; \
  done && \
  $(2) \
  $(call reference_rtl,$(TOP),$(LIBERTY_SLOW),$(1)/inputs/release.v,$(1)/inputs/release/*.sv,$(PARTITION)) && \
  $(call reference_rtl,$(TOP),$(LIBERTY_SLOW),$(1)/inputs/current.v,$(RTL),$(PARTITION)) && \
  $(call bridge_netlist,$(TOP),$(LIBERTY_SLOW),$(1)/inputs/bridge.v,$(RTL),$(PARTITION)) && \
  for step in base_rtl_current base_rtl_release; do \
    $(call equivalence_job,$$step,$(TOP),$(shell tclsh flow/common/platform.tcl slow quoted),$(1)) || exit 1; \
  done

.PHONY: eqcheck-base-rtl test-eqcheck-base-rtl
eqcheck-base-rtl:
	folder=$$(realpath $(BUILD))/equivalence_base_rtl && \
	$(call base_rtl_inputs,$$folder) && \
	$(call equivalence,$$folder,base_rtl_current) && \
	$(call equivalence,$$folder,base_rtl_release) && \
	$(call equivalence_verdict,$$folder/base_rtl_current.log $$folder/base_rtl_release.log)

BASE_RTL_TEST_FILE := voxel_sorter.sv
BASE_RTL_TEST_PORT := interval_data_valid
BASE_RTL_TEST_EDIT := s/interval_data_valid = data_valid \&\& !interval_port_reset;/interval_data_valid = data_valid || !interval_port_reset;/
test-eqcheck-base-rtl:
	folder=$$(realpath $(BUILD))/equivalence_base_rtl_test && changed=$$folder/inputs/release/$(BASE_RTL_TEST_FILE) && \
	$(call base_rtl_inputs,$$folder,sed -i '$(BASE_RTL_TEST_EDIT)' $$changed && \
	  test "$$(git show $(BASE_RTL_RELEASE):rtl/$(BASE_RTL_TEST_FILE) | diff - $$changed | grep -c '^[<>]')" = 2 &&) && \
	status=0 && \
	{ ( $(call equivalence,$$folder,base_rtl_current) ) || \
	  { echo "FAIL test-eqcheck-base-rtl: the current RTL was not proved equal to its own netlist"; status=1; }; } && \
	{ ( $(call equivalence_differs,$$folder,base_rtl_release,$(BASE_RTL_TEST_PORT)) ) || \
	  { echo "FAIL test-eqcheck-base-rtl: the changed release RTL was not shown to differ at $(BASE_RTL_TEST_PORT)"; status=1; }; } && \
	$(call equivalence_verdict,$$folder/base_rtl_current.log $$folder/base_rtl_release.log) && \
	if [ $$status = 0 ]; then echo "PASS test-eqcheck-base-rtl: the changed line of $(BASE_RTL_TEST_FILE) is found at $(BASE_RTL_TEST_PORT)"; else exit 1; fi

# the lint rules judge the built logic of the first top alone, so each top
# gets a run of its own
lint:
	@mkdir -p $(BUILD)/lint
	$(call lint_cells,$(BUILD)/lint/cells.v)
	$(foreach top,$(PARTITION) $(TOP) $(TOP)_w,$(call lint,$(BUILD)/lint/cells.v,$(top),$(RTL)) && ) true

clean-partition:
	rm -rf $(P)

# CI steps and the project's own sign-off checks
include mk/ci.mk
include checks/checks.mk
include mk/throughput.mk

# whole rebuild and sign-off of every level, the partition first, then each
# top, then the hand-off views with their checks and the own checks
# Only SIGNOFF PASS at every level with every own check passing ends with 0.
# The partition's sign-off runs beside the two tops' builds, which go side by
# side (SIGNOFF_TOP_JOBS), the derivative's clock stages waiting for the
# base's. The tops are signed off after the partition and one after the
# other, since each run with --record adds its row to signoff.csv and a top's
# sign-off reads the partition's.
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 2
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_LEVELS := $(PARTITION) $(TOP) $(TOP)_w
SIGNOFF_NEEDS_$(PARTITION) ?= views-partition
SIGNOFF_NEEDS_$(TOP) ?= views-top
SIGNOFF_NEEDS_$(TOP)_w ?= $(BUILD)/$(TOP)_w/final.gds $(BUILD)/$(TOP)_w/views/$(TOP)_w.lef views-partition

define signoff_level
.PHONY: signoff-$(1)
signoff-$(1): $$(SIGNOFF_NEEDS_$(1))
	@mkdir -p $$(SIGNOFF_DIR)
	$$(call signoff_run,signoff/$(1).toml,$$(SIGNOFF_DIR)/$(1)) > $$(SIGNOFF_DIR)/$(1).log 2>&1 || true
	@tail -n 1 $$(SIGNOFF_DIR)/$(1).log
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

.PHONY: signoff signoff-partition signoff-top
signoff-partition: signoff-$(PARTITION)
signoff-top: signoff-$(TOP)

signoff:
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_DIR)/$(level).log)
	@status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_NEEDS_$(PARTITION)) || status=1; \
	{ $(MAKE) --no-print-directory signoff-$(PARTITION) > $(BUILD)/signoff-partition.out 2>&1; echo $$? > $(BUILD)/signoff-partition.rc; } & \
	$(MAKE) --no-print-directory -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_NEEDS_$(TOP)) $(SIGNOFF_NEEDS_$(TOP)_w) || status=1; \
	wait; cat $(BUILD)/signoff-partition.out; [ "$$(cat $(BUILD)/signoff-partition.rc)" = 0 ] || status=1; \
	for level in $(TOP) $(TOP)_w; do \
	  $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory views || { echo "views: the hand-off views or their checks failed"; status=1; }; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(tail -n 1 $(SIGNOFF_DIR)/$$level.log 2>/dev/null); echo "$$level: $${verdict:-no sign-off verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

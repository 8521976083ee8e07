# Varkaus-DCMP build: synthesis, layout, the lane group's views and the checks.
# The commands of the team's tools are in tools/tools.mk.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
LEVELS := lane_group dcmp
export NUM_CORES := 8

include tools/tools.mk

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin; the weakest sizes are the platform's own choice against congestion.
export DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*
RAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

# Liberty of one corner (SS, TT or FF) for RVT, LVT and SLVT. RVT comes first, because the first file sets the units.
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)

# RTL file lists of the two levels
json_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)
lane_group_RTL = $(call json_key,designs/lane_group.json,["files"])
dcmp_RTL = $(call json_key,design.json,["files"])

# The top takes the lane group as a hard macro, by the views of the routed group. With VIEWS_FROM=7_place they
# come from the placed group instead, so that the top can start before the group is routed.
VIEWS := $(BUILD)/lane_group/views
VIEWS_FROM ?= 11_final
lane_group_LEFS := $(RAM_LEF)
lane_group_LIBS := $(SLOW_LIBS) $(RAM_LIB)
lane_group_BLACKBOXES :=
lane_group_MACRO_VIEWS :=
dcmp_LEFS := $(RAM_LEF) $(VIEWS)/lane_group.lef
dcmp_LIBS := $(SLOW_LIBS) $(RAM_LIB) $(VIEWS)/lane_group_slow.lib
dcmp_BLACKBOXES := lane_group
dcmp_MACRO_VIEWS := $(VIEWS)/lane_group.lef $(VIEWS)/lane_group_slow.lib

FLOW_COMMON := flow/load.tcl flow/checks.tcl flow/reports.tcl tools/stage.tcl

# A stamp holds the hashes of a step's inputs and its settings, and is rewritten only when they change,
# so a step is redone when its inputs' content changes, not their dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
define synth_rules
$(BUILD)/$(1)/1_synth.inputs: STAMP_SETTINGS = $$($(1)_LIBS) $$($(1)_BLACKBOXES) $(DONT_USE_CELLS) $(NUM_CORES) $(RUN_SYNTH)
$(BUILD)/$(1)/1_synth.inputs: tools/synth.tcl $$($(1)_RTL) $(wildcard constraints/*.sdc) $$($(1)_MACRO_VIEWS) FORCE
	@test -n "$$($(1)_RTL)" || { echo "no RTL files listed for $(1)"; false; }
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	@echo "synthesis of $(1)"
	@TOP=$(1) OUT=$(BUILD)/$(1) THREADS=$(NUM_CORES) LIBS="$$($(1)_LIBS)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  RTL="$$($(1)_RTL)" SDC=constraints/$(1)_func.sdc $(RUN_SYNTH) > $(BUILD)/$(1)/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/1_synth.log; false; }
	@grep -h -A3 'FLOW-040' $(BUILD)/$(1)/1_synth.log | head -4

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# layout stages, each from the checkpoint of the one before
STAGES := 2_floorplan 3_pdn 4_scan 5_global 6_stitch 7_place
2_floorplan_SCRIPT = flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/pins.txt)
3_pdn_SCRIPT = flow/pdn.tcl flow/$(1)/grid.tcl flow/$(1)/settings.tcl
4_scan_SCRIPT = flow/scan_swap.tcl
5_global_SCRIPT = flow/global_place.tcl flow/$(1)/settings.tcl
6_stitch_SCRIPT = flow/scan_stitch.tcl flow/$(1)/settings.tcl
7_place_SCRIPT = flow/detail_place.tcl flow/$(1)/settings.tcl
2_floorplan_FROM = 1_synth.v
3_pdn_FROM = 2_floorplan.odb
4_scan_FROM = 3_pdn.odb
5_global_FROM = 4_scan.odb
6_stitch_FROM = 5_global.odb
7_place_FROM = 6_stitch.odb

define stage_rules
$(BUILD)/$(1)/$(2).inputs: STAMP_SETTINGS = $$($(1)_LEFS) $$($(1)_LIBS) $(DONT_USE_CELLS) $(NUM_CORES) $(RUN_STAGE) $$($(2)_CHECKS)
$(BUILD)/$(1)/$(2).inputs: $(call $(2)_SCRIPT,$(1)) $(BUILD)/$(1)/$($(2)_FROM) $(FLOW_COMMON) $(wildcard constraints/*.sdc) $$($(1)_MACRO_VIEWS) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "$(2) of $(1)"
	@DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1)_flow.sdc \
	  ADDITIONAL_LEFS="$$($(1)_LEFS)" LIB_FILES="$$($(1)_LIBS)" \
	  STAGE=$(firstword $(call $(2)_SCRIPT,$(1))) STAGE_CHECKS="$$($(2)_CHECKS)" \
	  $(RUN_STAGE) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; false; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) global-$(level) place-$(level))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval global-$(level): $(BUILD)/$(level)/6_stitch.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/7_place.odb))

# views of a level, one session a corner: the Liberty timing model, and with the slow session the abstract LEF.
# The top reads the lane group's views of the same corner.
slow_LIBS := $(SLOW_LIBS) $(RAM_LIB)
typical_LIBS := $(call corner_libs,TT) $(RAM_LIB)
fast_LIBS := $(call corner_libs,FF) $(RAM_LIB)
view_libs = $($(2)_LIBS) $(if $(filter dcmp,$(1)),$(VIEWS)/lane_group_$(2).lib)

lane_group_VIEWS_FROM = $(VIEWS_FROM)
dcmp_VIEWS_FROM = 11_final
view_sources = $(BUILD)/$(1)/$($(1)_VIEWS_FROM).odb $(if $(filter 11_final,$($(1)_VIEWS_FROM)),$(BUILD)/$(1)/11_final.spef)

define view_rules
$(BUILD)/$(1)/views/$(2).inputs: STAMP_SETTINGS = $(call view_libs,$(1),$(2)) $(DONT_USE_CELLS) $(NUM_CORES) $(RUN_OPENROAD) $($(1)_VIEWS_FROM)
$(BUILD)/$(1)/views/$(2).inputs: flow/views.tcl flow/load.tcl $(wildcard constraints/*.sdc) $(call view_sources,$(1)) $(filter $(VIEWS)/%,$(call view_libs,$(1),$(2))) FORCE
	$$(stamp)

$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/views/$(2).inputs
	@echo "$(2) views of $(1) from $($(1)_VIEWS_FROM)"
	@CORNER=$(2) VIEWS_FROM=$($(1)_VIEWS_FROM) DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) ADDITIONAL_LEFS="$($(1)_LEFS)" \
	  LIB_FILES="$(call view_libs,$(1),$(2))" $(RUN_OPENROAD) flow/views.tcl > $(BUILD)/$(1)/views/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/views/$(2).log; false; }
endef
$(foreach level,$(LEVELS),$(foreach corner,slow typical fast,$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/views/$(level).lef: $(BUILD)/$(level)/views/$(level)_slow.lib))

.PHONY: views-lane_group views-dcmp
views-lane_group: $(VIEWS)/lane_group.lef $(foreach corner,slow typical fast,$(VIEWS)/lane_group_$(corner).lib)
views-dcmp: $(BUILD)/dcmp/views/dcmp.lef $(foreach corner,slow typical fast,$(BUILD)/dcmp/views/dcmp_$(corner).lib)

# SDC views of the routed levels, one for each mode
MODES := func shift
define mode_sdc_rules
$(BUILD)/$(1)/views/$(2)_sdc.inputs: STAMP_SETTINGS = $($(1)_LIBS) $(NUM_CORES) $(RUN_OPENROAD)
$(BUILD)/$(1)/views/$(2)_sdc.inputs: flow/mode_sdc.tcl flow/load.tcl $(wildcard constraints/*.sdc) $(BUILD)/$(1)/11_final.odb \
  $(BUILD)/$(1)/11_final.spef $($(1)_MACRO_VIEWS) FORCE
	$$(stamp)

$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/views/$(2)_sdc.inputs
	@MODE=$(2) DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) ADDITIONAL_LEFS="$($(1)_LEFS)" LIB_FILES="$($(1)_LIBS)" \
	  $(RUN_OPENROAD) flow/mode_sdc.tcl > $(BUILD)/$(1)/views/$(2)_sdc.log 2>&1 || { tail -20 $(BUILD)/$(1)/views/$(2)_sdc.log; false; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call mode_sdc_rules,$(level),$(mode)))))

# The hand-off set of each level in its views folder: GDS, abstract LEF, Liberty at three corners, netlist, SPEF
# and the SDC of each mode. The group's views come from its routed layout here.
define handoff_rules
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/11_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
handoff_files = $(foreach kind,gds v spef,$(BUILD)/$(1)/views/$(1).$(kind)) $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(foreach mode,$(MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)

.PHONY: views
views:
	@test "$(VIEWS_FROM)" = 11_final || { echo "views: the hand-off set is built from the routed group (VIEWS_FROM=11_final)"; false; }
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
	@ls -l $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

# test cases and the top testbench
.PHONY: cases
cases:
	python3 model/gen_cases.py

# early sign-off on each level's placed layout, or the top's netlist while it is not placed
.PHONY: early early-lane_group early-dcmp
early: early-lane_group early-dcmp
early-lane_group: $(BUILD)/lane_group/7_place.odb
	signoff run -j $(NUM_CORES) signoff/lane_group.toml --early $(BUILD)/lane_group/7_place.def --out $(BUILD)/signoff/lane_group.early
early-dcmp: $(if $(wildcard $(BUILD)/dcmp/7_place.def),$(BUILD)/dcmp/7_place.odb,$(BUILD)/dcmp/1_synth.v) views-lane_group
	signoff run -j $(NUM_CORES) signoff/dcmp.toml --early $(if $(filter %.odb,$<),$(BUILD)/dcmp/7_place.def,$<) --out $(BUILD)/signoff/dcmp.early

# what CI runs on every landing: every part runs, and the target fails if any part did. The two bench
# checks run beside the lane group's flow, each on a few cores. The top's early checks take the views of the
# placed group, which leaves the group's routing out of CI's time.
.PHONY: ci
ci:
	@failed=""; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory model-test > $(BUILD)/model-test.log 2>&1 || failed="$$failed model"; \
	tail -3 $(BUILD)/model-test.log; \
	$(MAKE) --no-print-directory unit-bench > $(BUILD)/unit-bench.log 2>&1 || failed="$$failed unit-bench"; \
	tail -1 $(BUILD)/unit-bench.log; \
	signoff run -j 3 signoff/dcmp.toml --only lock,design,bench --out $(BUILD)/signoff/dcmp.ci > $(BUILD)/signoff/dcmp.ci.log 2>&1 & top_checks=$$!; \
	signoff run -j 3 signoff/lane_group.toml --only lock,design,bench --out $(BUILD)/signoff/lane_group.ci > $(BUILD)/signoff/lane_group.ci.log 2>&1 & group_checks=$$!; \
	$(MAKE) --no-print-directory NUM_CORES=8 place-lane_group || failed="$$failed lane_group"; \
	$(MAKE) --no-print-directory equiv-lane_group || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory check-floorplan-lane_group || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory scan-shift-lane_group reset-xcheck-lane_group vt-share-lane_group || failed="$$failed netlist-checks"; \
	wait $$top_checks || failed="$$failed top-checks"; tail -4 $(BUILD)/signoff/dcmp.ci.log; \
	wait $$group_checks || failed="$$failed lane_group-checks"; tail -4 $(BUILD)/signoff/lane_group.ci.log; \
	$(MAKE) --no-print-directory early-lane_group || failed="$$failed early-lane_group"; \
	$(MAKE) --no-print-directory VIEWS_FROM=7_place synth-dcmp || failed="$$failed synth-dcmp"; \
	$(MAKE) --no-print-directory VIEWS_FROM=7_place early-dcmp || failed="$$failed early-dcmp"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; echo "ci passed"

# pictures of the placed levels, by OpenROAD's viewer without a display
$(BUILD)/%/reports/place.png: $(BUILD)/%/7_place.odb flow/picture.tcl
	@RESULTS_DIR=$(BUILD)/$* PICTURE_WIDTH=1600 ADDITIONAL_LEFS="$($*_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail $(BUILD)/$*/picture.log; false; }
	@echo $@

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/place.png)
include mk/back_end.mk
include mk/checks.mk
include mk/project.mk
include mk/model.mk
include mk/signoff.mk

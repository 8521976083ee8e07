# Clock tree, routing, fill and GDS of both levels, from their placed checkpoints

BACK_END_STAGES := 8_cts 9_groute 10_route 10_eco 11_final
8_cts_SCRIPT = flow/cts.tcl flow/corners.tcl flow/checks.tcl flow/$(1)/settings.tcl
9_groute_SCRIPT = flow/global_route.tcl flow/corners.tcl flow/checks.tcl flow/$(1)/settings.tcl
10_route_SCRIPT = flow/detail_route.tcl flow/corners.tcl flow/$(1)/settings.tcl
10_eco_SCRIPT = flow/eco.tcl flow/corners.tcl flow/checks.tcl flow/$(1)/settings.tcl
11_final_SCRIPT = flow/finish.tcl flow/corners.tcl flow/checks.tcl
8_cts_FROM = 7_place.odb
9_groute_FROM = 8_cts.odb
10_route_FROM = 9_groute.odb
10_eco_FROM = 10_route.odb
11_final_FROM = 10_eco.odb

# The timer refuses a second library of the same name, so the fast corner reads the SRAM's one view as a
# renamed copy.
RAM_LIB_COPY := $(BUILD)/back_end/fakeram_256x64_fast.lib
$(RAM_LIB_COPY): $(RAM_LIB)
	@mkdir -p $(@D)
	sed 's/^library(fakeram_256x64)/library(fakeram_256x64_fast)/' $< > $@
BACK_END_FAST_LIBS := $(filter-out $(RAM_LIB),$(fast_LIBS)) $(RAM_LIB_COPY)
lane_group_FAST_LIBS := $(BACK_END_FAST_LIBS)
dcmp_FAST_LIBS := $(BACK_END_FAST_LIBS) $(VIEWS)/lane_group_fast.lib

# The top's GDS takes the routed lane group's in place of its abstract.
lane_group_LAYOUTS :=
dcmp_LAYOUTS := $(BUILD)/lane_group/final.gds

# The stages from the tree on repair at both corners, so they also get the fast Liberty, and run with the command
# line that passes its messages.
define back_end_rules
$(foreach stage,$(BACK_END_STAGES),$(eval $(call stage_rules,$(1),$(stage))))
$(foreach stage,$(BACK_END_STAGES),$(eval $(BUILD)/$(1)/$(stage).inputs: $(RAM_LIB_COPY) $(filter $(VIEWS)/%,$($(1)_FAST_LIBS))))
$(foreach stage,$(BACK_END_STAGES),$(eval $(BUILD)/$(1)/$(stage).inputs: STAMP_SETTINGS += $($(1)_FAST_LIBS) $(CTS_ARGS)))
$(foreach stage,$(BACK_END_STAGES),$(eval $(BUILD)/$(1)/$(stage).odb: export FAST_LIB_FILES = $($(1)_FAST_LIBS)))
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/11_final.spef: $(BUILD)/$(1)/11_final.odb ;

# GDS from the final DEF, with the cells' layouts merged in by KLayout
$(BUILD)/$(1)/gds.inputs: STAMP_SETTINGS = $(TECH_LEF) $(SC_LEF) $$($(1)_LEFS) $(CELL_GDS)
$(BUILD)/$(1)/gds.inputs: flow/gds.py $(BUILD)/$(1)/final.def $(KLAYOUT_TECH) $($(1)_LAYOUTS) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	@echo "GDS of $(1)"
	@klayout -zz -r flow/gds.py -rd def_path=$(BUILD)/$(1)/final.def -rd gds_path=$$@ -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $$($(1)_LEFS)" -rd layouts="$(CELL_GDS) $($(1)_LAYOUTS)" > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; false; }
	@grep '^gds:' $(BUILD)/$(1)/gds.log

# picture of the routed level, by OpenROAD's viewer without a display
$(BUILD)/$(1)/reports/route.png: $(BUILD)/$(1)/final.def flow/route_picture.tcl
	@RESULTS_DIR=$(BUILD)/$(1) PICTURE=$$@ PICTURE_WIDTH=440 ADDITIONAL_LEFS="$$($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui flow/route_picture.tcl > $(BUILD)/$(1)/route_picture.log 2>&1 \
	  || { tail $(BUILD)/$(1)/route_picture.log; false; }
	@echo $$@

.PHONY: cts-$(1) groute-$(1) route-$(1) gds-$(1) route-picture-$(1)
cts-$(1): $(BUILD)/$(1)/8_cts.odb
groute-$(1): $(BUILD)/$(1)/9_groute.odb
route-$(1): $(BUILD)/$(1)/11_final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
route-picture-$(1): $(BUILD)/$(1)/reports/route.png
endef

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PLACEMENT_RUN_STAGE := $(RUN_STAGE)
RUN_STAGE = $(RUN_BACK_END_STAGE)
$(foreach level,$(LEVELS),$(eval $(call back_end_rules,$(level))))
RUN_STAGE = $(PLACEMENT_RUN_STAGE)

# Checks of our own on the layouts and the model

PLATFORM_LEFS := $(TECH_LEF) $(SC_LEF) $(RAM_LEF)

# check-floorplan-LEVEL on the placed layout, which it brings up to date, and check-floorplan-final-LEVEL on the
# routed one as it stands, since make signoff builds that first
define floorplan_check_rule
.PHONY: check-floorplan$(2)-$(1)
check-floorplan$(2)-$(1): $(5)
	@LEVEL=$(1) STAGE=$(4) DEF=$(BUILD)/$(1)/$(3) SETTINGS=flow/$(1)/settings.tcl \
	  LEFS="$(PLATFORM_LEFS) $(if $(filter dcmp,$(1)),$(VIEWS)/lane_group.lef)" \
	  openroad -exit -no_init -no_splash checks/floorplan_targets.tcl > $(BUILD)/$(1)/floorplan_targets$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(MISS|outline|utilization|channel|gap|spine|track|scan:|FLOORPLAN|Error)' $(BUILD)/$(1)/floorplan_targets$(2).log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rule,$(level),,7_place.def,placed,$(BUILD)/$(level)/7_place.odb)))
$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rule,$(level),-final,final.def,final,)))

.PHONY: model-test
model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

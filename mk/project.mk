# Checks of our own on the placed levels and the model

PLATFORM_LEFS := $(TECH_LEF) $(SC_LEF) $(RAM_LEF)

define floorplan_check_rule
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/7_place.odb
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/7_place.def SETTINGS=flow/$(1)/settings.tcl \
	  LEFS="$(PLATFORM_LEFS) $(if $(filter dcmp,$(1)),$(VIEWS)/lane_group.lef)" \
	  openroad -exit -no_init -no_splash checks/floorplan_targets.tcl > $(BUILD)/$(1)/floorplan_targets.log 2>&1; \
	  status=$$$$?; grep -E '^(MISS|outline|utilization|scan:|FLOORPLAN)' $(BUILD)/$(1)/floorplan_targets.log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rule,$(level))))

.PHONY: model-test
model-test:
	python3 -m unittest discover -s tests -p 'test_*.py'

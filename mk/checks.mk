# Netlist checks that sign-off does not make: scan shift, reset from unknown, SLVT share

CHECK_THREADS := 4
SLVT_LIMIT := 32
NETLIST_lane_group ?= $(BUILD)/lane_group/7_place.v
NETLIST_dcmp ?= $(BUILD)/dcmp/7_place.v

# The top is simulated flat, with the lane group's own netlist in every group.
check_group = $(if $(filter dcmp,$(1)),--group $(NETLIST_lane_group))

define check_rules
.PHONY: scan-shift-$(1) reset-xcheck-$(1) vt-share-$(1)
scan-shift-$(1):
	@GATE_SIM="$(GATE_SIM)" python3 checks/scan_shift.py $(NETLIST_$(1)) $(call check_group,$(1)) --out $(BUILD)/checks/$(1)

reset-xcheck-$(1):
	@GATE_SIM="$(GATE_SIM)" python3 checks/reset_xcheck.py $(NETLIST_$(1)) $(call check_group,$(1)) --out $(BUILD)/checks/$(1)

vt-share-$(1):
	@python3 checks/vt_share.py $(NETLIST_$(1)) $(call check_group,$(1)) --limit $(SLVT_LIMIT)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: netlist-checks
netlist-checks: $(foreach level,$(LEVELS),scan-shift-$(level) reset-xcheck-$(level) vt-share-$(level))

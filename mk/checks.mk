# Checks that sign-off does not make: scan shift, reset from unknown, SLVT share and the static drop of both levels

CHECK_THREADS := 4
SLVT_LIMIT := 32
NETLIST_lane_group ?= $(BUILD)/lane_group/7_place.v
NETLIST_dcmp ?= $(BUILD)/dcmp/7_place.v
FINAL_NETLIST_lane_group ?= $(BUILD)/lane_group/final.v
FINAL_NETLIST_dcmp ?= $(BUILD)/dcmp/final.v

# Netlist checks: scan-shift-LEVEL and the others on the placed netlists, scan-shift-final-LEVEL and the others on
# the final ones. The top is simulated flat, with the lane group's own netlist of the same stage in every group.
define check_rules
.PHONY: scan-shift$(2)-$(1) reset-xcheck$(2)-$(1) vt-share$(2)-$(1)
scan-shift$(2)-$(1):
	@GATE_SIM="$(GATE_SIM)" python3 checks/scan_shift.py $($(3)$(1)) $(call check_group,$(1),$(3)) --out $(BUILD)/checks$(2)/$(1)

reset-xcheck$(2)-$(1):
	@GATE_SIM="$(GATE_SIM)" python3 checks/reset_xcheck.py $($(3)$(1)) $(call check_group,$(1),$(3)) --out $(BUILD)/checks$(2)/$(1)

vt-share$(2)-$(1):
	@python3 checks/vt_share.py $($(3)$(1)) $(call check_group,$(1),$(3)) --limit $(SLVT_LIMIT)
endef
check_group = $(if $(filter dcmp,$(1)),--group $($(2)lane_group))
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level),,NETLIST_)))
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level),-final,FINAL_NETLIST_)))

.PHONY: netlist-checks netlist-checks-final
netlist-checks: $(foreach level,$(LEVELS),scan-shift-$(level) reset-xcheck-$(level) vt-share-$(level))
netlist-checks-final: $(foreach level,$(LEVELS),scan-shift-final-$(level) reset-xcheck-final-$(level) vt-share-final-$(level))

# The 3% static drop of the specification is shared between the levels, whose drops add.
SIGNOFF_OUT := $(BUILD)/signoff
IR_DROP_LIMIT := 3.0
.PHONY: ir-share
ir-share:
	@python3 checks/ir_share.py $(SIGNOFF_OUT)/dcmp/report.json $(SIGNOFF_OUT)/lane_group/report.json --limit $(IR_DROP_LIMIT)

# Checks that sign-off does not make: scan shift, reset from unknown, SLVT share, flat timing, clock arrival at
# the ports of both levels, the static drop of both levels and the own mutant run of the spine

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

# Flat timing of the top with every lane group in place, from each level's sign-off run: its final netlist, its
# parasitics and its own slack to compare with. The top's SDC leaves out the SRAMs' derate, which the lane group's
# constraints set, so that is read too. FLAT_TOP=lane_group times the group alone.
SIGNOFF_OUT := $(BUILD)/signoff
FLAT_TOP ?= dcmp
FLAT_OUT := $(BUILD)/checks/flat/$(FLAT_TOP)
# A session of the whole top takes 81 s in 3.8 GB on four threads, and a functional one, which also writes the register
# arrivals, about 3 minutes; one of the lane group alone takes 10 s in 0.7 GB. The four run one at a time unless asked,
# so that they fit beside a sign-off run.
FLAT_JOBS ?= 1
FLAT_BLOCK = --block $(SIGNOFF_OUT)/lane_group --block-sdc constraints/lane_group_sram.sdc
FLAT_ARGS = $(SIGNOFF_OUT)/$(FLAT_TOP) --design $(FLAT_TOP) $(if $(filter dcmp,$(FLAT_TOP)),$(FLAT_BLOCK)) \
  --libs SS "$(SLOW_LIBS) $(RAM_LIB)" --libs FF "$(fast_LIBS)" --out $(FLAT_OUT) --jobs $(FLAT_JOBS)
FLAT_THREADS = $(shell expr $(CHECK_THREADS) / $(FLAT_JOBS))

.PHONY: flat-timing port-clock ir-share
flat-timing:
	@FLAT_STA="$(FLAT_STA)" python3 checks/flat_timing.py $(FLAT_ARGS)

# The lane group's port budgets count from its mean clock arrival, so the top's registers on its ports must be clocked
# near that mean, within the 50 ps that the clock tree is built to. The arrivals come from the flat timing run.
PORT_SKEW_LIMIT := 50
port-clock:
	@python3 checks/port_clock.py $(FLAT_OUT)/arrivals_SS.tsv $(FLAT_OUT)/arrivals_FF.tsv --limit $(PORT_SKEW_LIMIT)

# The 3% static drop of the specification is shared between the levels, whose drops add.
IR_DROP_LIMIT := 3.0
ir-share:
	@python3 checks/ir_share.py $(SIGNOFF_OUT)/dcmp/report.json $(SIGNOFF_OUT)/lane_group/report.json --limit $(IR_DROP_LIMIT)

# Our own static drop of each level, on the instance powers of its sign-off run at the typical corner. The top is fed
# at the specification's bump array, each lane group drawing its own run's power, and its drop is added to the
# group's sign-off drop against 3%. This stands in while sign-off gives the top no drop figure. The lane group is fed
# over its M6 pins, so that its figure can be held against sign-off's own.
BUMP_PITCH := 50
BUMP_SIZE := 16
IR_ARGS = --lefs "$(PLATFORM_LEFS) $(VIEWS)/lane_group.lef" --libs "$(typical_LIBS)" --wires $(PLATFORM_DIR)/setRC.tcl
.PHONY: ir-lane_group ir-dcmp bump-sources
ir-lane_group:
	@IR_SESSION="$(IR_SESSION)" python3 checks/ir_drop.py $(IR_ARGS) --def $(BUILD)/lane_group/final.def \
	  --powers $(SIGNOFF_OUT)/lane_group/power/instances.tsv --limits signoff/lane_group.limits.toml --feed full \
	  --out $(BUILD)/checks/ir/lane_group

ir-dcmp:
	@IR_SESSION="$(IR_SESSION)" python3 checks/ir_drop.py $(IR_ARGS) --def $(BUILD)/dcmp/final.def \
	  --powers $(SIGNOFF_OUT)/dcmp/power/instances.tsv --block lane_group=$(SIGNOFF_OUT)/lane_group/report.json \
	  --limits signoff/dcmp.limits.toml --feed bumps --bump-pitch $(BUMP_PITCH) --bump-size $(BUMP_SIZE) \
	  --below $(SIGNOFF_OUT)/lane_group/report.json --total-limit $(IR_DROP_LIMIT) --out $(BUILD)/checks/ir/dcmp

# the same bumps as sign-off's power sources, points on the M9 straps under each pad
bump-sources:
	@python3 checks/bump_sources.py --def $(BUILD)/dcmp/final.def --bump-pitch $(BUMP_PITCH) --bump-size $(BUMP_SIZE) \
	  --out signoff/dcmp.bumps.toml --work $(BUILD)/checks/ir/bumps

# Mutants of the top-only RTL (the spine) against the top bench, on the RTL source itself: the stand-in for the
# sign-off mutant check of the top, whose Yosys-written copy of the RTL the simulator misreads. 30 mutants over all
# sites and 20 more over the control sites must be caught at 85% and 70%. SPINE_MUTANT_JOBS mutants run at a time,
# each simulator on CHECK_THREADS threads, and no simulation starts while less memory than SPINE_MUTANT_MIN_FREE_GB
# is available. Each survivor then goes to a sequential equivalence proof of its module from reset, and one proven
# equal to the RTL is left out of the count. A proof that reaches SPINE_PROOF_TIMEOUT seconds or SPINE_PROOF_BOUND
# search steps is undecided, and its mutant stays a survivor. SPINE_MUTANT_ARGS passes more options (--list shows the
# draw without running it, --reuse proves the survivors of the last run again without the bench).
SPINE_MUTANT_SEED ?= 1
SPINE_MUTANT_JOBS ?= 2
SPINE_MUTANT_MIN_FREE_GB ?= 10
SPINE_PROOF_TIMEOUT ?= 1200
SPINE_PROOF_BOUND ?= 50000000000
SPINE_MUTANT_ARGS ?=
.PHONY: spine-mutants
spine-mutants:
	@BENCH_SIM="$(BENCH_SIM)" MUTANT_PROOF="$(MUTANT_PROOF)" python3 checks/spine_mutants.py --out $(BUILD)/checks/spine_mutants \
	  --seed $(SPINE_MUTANT_SEED) --jobs $(SPINE_MUTANT_JOBS) --min-free-gb $(SPINE_MUTANT_MIN_FREE_GB) \
	  --proof-timeout $(SPINE_PROOF_TIMEOUT) --proof-bound $(SPINE_PROOF_BOUND) $(SPINE_MUTANT_ARGS)

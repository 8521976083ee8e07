# Team tools: synthesis (gatesyn), place and route (laypnr), simulation (poppy), equivalence (eqcheck)

RUN_SYNTH = gatesyn tools/synth.tcl
# Messages let through at each level's stages. er_fail is tied low in the base revision, so the lane group's timing
# model has no arc to it. The top ties ht_owner and the ht_ptr bits that stay zero at every group, and the group
# registers every input at its port, so no gate inside can switch with them. The message lists its first ten pins, and
# the allow takes it only where that list opens with group 0's ht_owner.
lane_group_ALLOW :=
dcmp_ALLOW := STA-9716:er_fail,STA-3793:unseen here: u_group0/ht_owner[0]
comma := ,
RUN_STAGE = laypnr --no-guess $(if $($(1)_ALLOW),--allow '$($(1)_ALLOW)') -threads $(NUM_CORES) -exit tools/stage.tcl
RUN_OPENROAD = laypnr -threads $(NUM_CORES) -exit

# end-of-run checks of each layout stage
2_floorplan_CHECKS =
3_pdn_CHECKS = power_grid
4_scan_CHECKS =
5_global_CHECKS =
6_stitch_CHECKS = clocked timed
7_place_CHECKS = placement clocked timed
8_cts_CHECKS = placement clocked timed
9_groute_CHECKS = placement clocked timed
10_route_CHECKS = routed
10_eco_CHECKS = placement routed clocked timed
11_final_CHECKS = placement routed

# From the clock tree on, both corners are loaded. The fast Liberty has timing groups on XOR2 and XNOR2 that the
# slow one lacks (STA-1122), and these are passed by. The end-of-run checks name no corner, and take the slow one
# (STA-1556). The technology LEF's density rules on M5 and Pad are left to metal fill, which the router does not
# insert (DRT-9890).
RUN_BACK_END_STAGE = laypnr --no-guess --allow '$($(1)_ALLOW)$(if $($(1)_ALLOW),$(comma))STA-1122,STA-1556,DRT-9890' -threads $(NUM_CORES) -exit tools/stage.tcl

# The tree builder spends skew on timing unless it is bounded, and the port registers must stay near the mean arrival.
export CTS_ARGS = -max_skew 50

# The lane group's last netlist against its RTL. The checker refuses paths through a link and inputs in its
# working folder, so it runs in the real build folder with its inputs one folder below. The RTL ties scan_out
# low and the netlist drives it from the chains, so that port is taken off both sides.
EQ_DIR = $(realpath $(BUILD))/lane_group/eq
.PHONY: equiv-lane_group
equiv-lane_group: $(BUILD)/lane_group/7_place.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@gatesyn ref --top lane_group $(foreach lib,$(lane_group_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(lane_group_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; false; }
	@python3 tools/drop_port.py $(BUILD)/lane_group/7_place.v $(EQ_DIR)/in/net.v scan_out
	@cp -r $(BUILD)/lane_group/synth_stages $(EQ_DIR)/in/stages
	@libs=$$(echo $(lane_group_LIBS) | sed 's/ /, /g'); sed "s|@LIBS@|$$libs|" tools/equivalence.yaml > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status

# the top testbench over all its runs
.PHONY: bench
bench:
	python3 tools/run_bench.py

# Gate-level runs of the netlist checks: four states from an unknown start, the cell models without their
# timing, and the netlists' missing time unit taken as the kit's. The check adds its file list.
GATE_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify -f

# RTL runs of the top testbench for the checks of checks/ (the spine's mutants): the design's RTL as written, the time
# unit of design.json's bench and run_bench.py's seed. The check adds its file list and then one run's plusargs.
BENCH_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1 -f

# Timer sessions of flat-timing, one mode and corner each. The check adds its Tcl script.
FLAT_STA = laypnr -threads $(FLAT_THREADS) -no_splash -exit

# Proofs of the spine's surviving mutants for checks/: a mutated module's reference against the netlist of the
# module as written, from reset. The check adds the step, the design files and the module's top, resets and bounds.
MUTANT_PROOF = python3 tools/mutant_proof.py --threads $(CHECK_THREADS) --mem-gb 3 $(foreach lib,$(SLOW_LIBS) $(RAM_LIB),--lib $(lib))

# every unit testbench in tb/unit, each from its file list
.PHONY: unit-bench
unit-bench:
	python3 tools/run_unit_benches.py

# Static drop sessions of checks/ir_drop.py, in the router's power grid analysis. The check adds the script.
IR_SESSION = laypnr -threads $(CHECK_THREADS) -exit

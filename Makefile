# Build of Pukaki-PRC: synthesis, floorplan and placement of each level, then sign-off

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include flow/config.mk
include tests/checks.mk
include tests/proofs.mk
include tests/units.mk
include eco/kit.mk

BUILD = build/flow
PARTITION = $(BUILD)/prc_partition
TOP = $(BUILD)/prc_top
# The level checks read the frozen build unless these name the ECO's; CHECK_KIT gives a build's own cell
# views and core period
CHECK_PARTITION ?= $(PARTITION)
CHECK_TOP ?= $(TOP)
CHECK_KIT ?=
PARTITION_FILES ?= $(shell python3 flow/design_files.py designs/prc_partition.json)
TOP_FILES ?= $(shell python3 flow/design_files.py design.json)
PARTITION_VIEWS = $(PARTITION)/prc_partition.lef $(PARTITION)/prc_partition_ss.lib $(PARTITION)/prc_partition_tt.lib \
	$(PARTITION)/prc_partition_ff.lib $(PARTITION)/prc_partition_ss.latency
KIT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) $(MACRO_LIBS) $(WIRE_RC) $(TRACKS)

export THREADS TECH_LEF CELL_LEF MACRO_LEFS WIRE_RC TRACKS CELL_LIBS_SS CELL_LIBS_TT CELL_LIBS_FF MACRO_LIBS DONT_USE \
	LAYER_TECH CELL_GDS RCX_RULES LAYOUT_HOOKS

# The ECO at the updated kit on the frozen databases, the hand-off views and the cell classes
include eco/eco.mk
include flow/cells.mk
include flow/r11.mk
include flow/grade.mk
include flow/handoff.mk
include flow/abstracts.mk

.PHONY: synth floorplan place cts route final top-synth top-floorplan top-place top-cts top-route top-final scan-shift check-scan-case reset-state check-reset-case check-targets check-target-cases hierarchy-clocks check-clock-case boundary-timing boundary-compare check-boundary-case flat-timing check-flat-case ir-budget check-ir-case signoff signoff-1.0 release-1.0-layouts release-1.1-partition check-place check-floorplan check-cases equivalence early \
	congestion pictures final-pictures ci-flow FORCE
synth: $(PARTITION)/synth.v
floorplan: $(PARTITION)/floorplan.odb
place: $(PARTITION)/place.odb

# Each stage reruns when the content of its inputs changes: its stamp is rewritten only then
%.stamp: FORCE
	@python3 flow/stamp.py $@ $(STAGE_INPUTS) -- $(STAGE_SETTINGS)

# What a layout session of each level reads besides the kit
PARTITION_ENV = RESULTS=$(PARTITION) SDC=constraints/prc_partition.sdc
TOP_ENV = RESULTS=$(TOP) SDC=constraints/prc_top.sdc BLOCK_LEFS=$(PARTITION)/prc_partition.lef \
	BLOCK_LATENCY=$(PARTITION)/prc_partition_ss.latency \
	BLOCK_LIBS_SS=$(PARTITION)/prc_partition_ss.lib BLOCK_LIBS_TT=$(PARTITION)/prc_partition_tt.lib \
	BLOCK_LIBS_FF=$(PARTITION)/prc_partition_ff.lib

# A layout stage: one script of flow/ on the saved result of the stage before
define layout_stage
	mkdir -p $(@D)/logs
	$(2) $(LAYOUT) -log $(@D)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 || (tail -20 $(@D)/logs/$(1).log; exit 1)
endef

# Synthesis
$(PARTITION)/synth.stamp: private STAGE_INPUTS = tools/synth.tcl constraints/prc_partition.sdc $(PARTITION_FILES) $(KIT_VIEWS)
$(PARTITION)/synth.stamp: private STAGE_SETTINGS = "$(DONT_USE)"
$(PARTITION)/synth.v: $(PARTITION)/synth.stamp
	mkdir -p $(@D)/logs
	SYNTH_TOP=prc_partition SYNTH_OUT=$(@D) SYNTH_SDC=constraints/prc_partition.sdc SYNTH_FILES="$(PARTITION_FILES)" \
	SYNTH_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SYNTH_WIRE_RC=$(WIRE_RC) \
	$(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_results.txt

# Floorplan, macros, pins, taps, power grid and scan flops
$(PARTITION)/floorplan.stamp: private STAGE_INPUTS = $(PARTITION)/synth.v constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_floorplan.tcl flow/scan_swap.tcl
$(PARTITION)/floorplan.stamp: $(PARTITION)/synth.v
$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.stamp
	$(call layout_stage,partition_floorplan,$(PARTITION_ENV))

# Placement with the scan chains stitched by location
$(PARTITION)/place.stamp: private STAGE_INPUTS = $(PARTITION)/floorplan.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_place.tcl flow/scan_stitch.tcl $(LAYOUT_HOOKS)
$(PARTITION)/place.stamp: $(PARTITION)/floorplan.odb
$(PARTITION)/place.odb: $(PARTITION)/place.stamp
	$(call layout_stage,partition_place,$(PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_place.log

# Clock tree, routing and the final database of the partition
cts: $(PARTITION)/cts.odb
route: $(PARTITION)/route.odb
final: $(PARTITION)/final.odb

$(PARTITION)/cts.stamp: $(PARTITION)/place.odb
$(PARTITION)/cts.stamp: private STAGE_INPUTS = $(PARTITION)/place.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl $(LAYOUT_HOOKS)
$(PARTITION)/cts.odb: $(PARTITION)/cts.stamp
	$(call layout_stage,partition_cts,$(PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_cts.log

$(PARTITION)/route.stamp: $(PARTITION)/cts.odb
$(PARTITION)/route.stamp: private STAGE_INPUTS = $(PARTITION)/cts.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_route.tcl flow/fill_cells.tcl flow/route_violations.tcl $(LAYOUT_HOOKS) tools/hold_repair.tcl
$(PARTITION)/route.odb: $(PARTITION)/route.stamp
	$(call layout_stage,partition_route,$(PARTITION_ENV))
	@grep -E "^(worst slack)|Number of violations" $(@D)/logs/partition_route.log | tail -3

$(PARTITION)/final.stamp: $(PARTITION)/route.odb
$(PARTITION)/final.stamp: private STAGE_INPUTS = $(PARTITION)/route.odb constraints/prc_partition.sdc $(KIT_VIEWS) $(CELL_GDS) \
	$(RCX_RULES) flow/platform.tcl flow/read_constraints.tcl flow/final.tcl $(LAYOUT_HOOKS)
$(PARTITION)/final.odb $(PARTITION)/final.def $(PARTITION)/final.gds $(PARTITION)/final.spef &: $(PARTITION)/final.stamp
	$(call layout_stage,final,$(PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

# Views of the partition for the top from its final database: LEF abstract and a timing model for each
# corner, one session each, from the constraints without the port drivers
$(PARTITION)/abstract.stamp: $(PARTITION)/final.odb
$(PARTITION)/abstract.stamp: private STAGE_INPUTS = $(PARTITION)/final.odb $(PARTITION)/final.spef constraints/prc_partition.sdc \
	$(KIT_VIEWS) flow/platform.tcl flow/read_constraints.tcl flow/partition_abstract.tcl
$(PARTITION_VIEWS) &: $(PARTITION)/abstract.stamp
	$(foreach corner,ss tt ff,$(PARTITION_ENV) TIMING_VIEW=1 CORNERS=$(corner) $(LAYOUT) \
		-log $(PARTITION)/logs/abstract_$(corner).log flow/partition_abstract.tcl > /dev/null &&) true

# Top level: the partition is a block, timed by its views
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.stamp: $(PARTITION_VIEWS)
$(TOP)/synth.stamp: private STAGE_INPUTS = tools/synth.tcl constraints/prc_top.sdc $(TOP_FILES) $(KIT_VIEWS) $(PARTITION_VIEWS)
$(TOP)/synth.stamp: private STAGE_SETTINGS = "$(DONT_USE)"
$(TOP)/synth.v: $(TOP)/synth.stamp
	mkdir -p $(@D)/logs
	SYNTH_TOP=prc_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/prc_top.sdc SYNTH_FILES="$(TOP_FILES)" SYNTH_BLACKBOXES=prc_partition \
	SYNTH_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS) $(PARTITION)/prc_partition_ss.lib" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(PARTITION)/prc_partition.lef" SYNTH_WIRE_RC=$(WIRE_RC) \
	$(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_results.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v
$(TOP)/floorplan.stamp: private STAGE_INPUTS = $(TOP)/synth.v constraints/prc_top.sdc $(KIT_VIEWS) $(PARTITION_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/top_floorplan.tcl flow/scan_swap.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout_stage,top_floorplan,$(TOP_ENV))

$(TOP)/place.stamp: $(TOP)/floorplan.odb
$(TOP)/place.stamp: private STAGE_INPUTS = $(TOP)/floorplan.odb constraints/prc_top.sdc $(KIT_VIEWS) $(PARTITION_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/top_place.tcl flow/scan_stitch.tcl $(LAYOUT_HOOKS)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout_stage,top_place,$(TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_place.log

top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb

$(TOP)/cts.stamp: $(TOP)/place.odb
$(TOP)/cts.stamp: private STAGE_INPUTS = $(TOP)/place.odb constraints/prc_top.sdc $(KIT_VIEWS) $(PARTITION_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/top_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl $(LAYOUT_HOOKS)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call layout_stage,top_cts,$(TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_cts.log

$(TOP)/route.stamp: $(TOP)/cts.odb
$(TOP)/route.stamp: private STAGE_INPUTS = $(TOP)/cts.odb constraints/prc_top.sdc $(KIT_VIEWS) $(PARTITION_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/top_route.tcl flow/fill_cells.tcl flow/route_violations.tcl $(LAYOUT_HOOKS) tools/hold_repair.tcl
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout_stage,top_route,$(TOP_ENV))
	@grep -E "^(worst slack)|Number of violations" $(@D)/logs/top_route.log | tail -3

# The top's GDS holds the partition's layout once, placed four times
$(TOP)/final.stamp: $(TOP)/route.odb
$(TOP)/final.stamp: private STAGE_INPUTS = $(TOP)/route.odb $(PARTITION)/final.gds constraints/prc_top.sdc $(KIT_VIEWS) \
	$(PARTITION_VIEWS) $(CELL_GDS) $(RCX_RULES) flow/platform.tcl flow/read_constraints.tcl flow/final.tcl $(LAYOUT_HOOKS)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.spef &: $(TOP)/final.stamp
	$(call layout_stage,final,$(TOP_ENV) BLOCK_GDS=$(PARTITION)/final.gds)
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

# Scan shift through every chain of the routed netlists, with the kit's cell models renamed for LVT
SIM = $(BUILD)/sim
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MEMORY_MODELS = model/ram/fakeram7_256x256.sv model/ram/fakeram_256x128.sv model/ram/fakeram7_64x256.sv
$(SIM)/cells.v: flow/sim_cells.py $(CELL_MODELS)
	mkdir -p $(@D)
	python3 flow/sim_cells.py $@ $(CELL_MODELS)

$(CHECK_PARTITION)/chains.txt: $(CHECK_PARTITION)/final.odb flow/scan_chains.tcl
	$(CHECK_KIT) LAYOUT_DB=$< CHAINS_OUT=$@ $(LAYOUT) flow/scan_chains.tcl > $(CHECK_PARTITION)/logs/scan_chains.log 2>&1 \
		|| (tail -5 $(CHECK_PARTITION)/logs/scan_chains.log; exit 1)
$(CHECK_TOP)/chains.txt: $(CHECK_TOP)/final.odb $(CHECK_PARTITION)/chains.txt flow/scan_chains.tcl
	$(CHECK_KIT) LAYOUT_DB=$< CHAINS_OUT=$@ BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef BLOCK_CHAINS=$(CHECK_PARTITION)/chains.txt \
		$(LAYOUT) flow/scan_chains.tcl > $(CHECK_TOP)/logs/scan_chains.log 2>&1 || (tail -5 $(CHECK_TOP)/logs/scan_chains.log; exit 1)

# A run passes when it ends without an error and prints its last line
define scan_shift
	$(SIMULATOR) $(SIM)/cells.v $(MEMORY_MODELS) $(2) flow/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads $(THREADS) $(3) \
		+lengths=$(1) > $(4) 2>&1 || (grep -E "^chain|SCAN" $(4) | head -30; echo "SCAN FAIL $(4)"; exit 1)
	@grep -q "SCAN DONE" $(4) || (tail -5 $(4); echo "SCAN FAIL $(4): no end"; exit 1)
	@grep "^chain" $(4) | sed -n '1p;$$p'
endef
scan-shift: $(SIM)/cells.v $(CHECK_PARTITION)/chains.txt $(CHECK_TOP)/chains.txt
	$(call scan_shift,$(CHECK_PARTITION)/chains.txt,$(CHECK_PARTITION)/final.v,,$(CHECK_PARTITION)/logs/scan_shift.log)
	$(call scan_shift,$(CHECK_TOP)/chains.txt,$(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v,-DLEVEL_TOP,$(CHECK_TOP)/logs/scan_shift.log)

# The shift simulation is seen to fail on a partition with one chain cut
check-scan-case: $(SIM)/cells.v $(CHECK_PARTITION)/chains.txt
	mkdir -p $(CHECK_PARTITION)/cases
	LAYOUT_DB=$(CHECK_PARTITION)/final.odb CASE_NETLIST=$(CHECK_PARTITION)/cases/broken_chain.v $(LAYOUT) tests/cases/broken_chain.tcl > /dev/null
	$(call expect_fault,$(SIMULATOR) $(SIM)/cells.v $(MEMORY_MODELS) $(CHECK_PARTITION)/cases/broken_chain.v flow/scan_shift_tb.sv \
		--top scan_shift_tb -nospecify --threads $(THREADS) +lengths=$(CHECK_PARTITION)/chains.txt,broken_chain,SCAN FAIL chain)

# Clock latency and skew across the levels, at the slow and the fast corner, and the check seen to fail on a
# top whose first partition is clocked late
HIERARCHY_ENV = $(CHECK_KIT) SDC=constraints/prc_top.sdc SIGNOFF_MODE=func PARTITION_NETLIST=$(CHECK_PARTITION)/final.v \
	PARTITION_SPEF=$(CHECK_PARTITION)/final.spef TOP_SPEF=$(CHECK_TOP)/final.spef LEVEL_SKEW_LIMIT=30
hierarchy-clocks: $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	$(foreach corner,ss ff,$(HIERARCHY_ENV) TOP_NETLIST=$(CHECK_TOP)/final.v CORNERS=$(corner) $(LAYOUT) flow/hierarchy_clocks.tcl \
		> $(CHECK_TOP)/logs/hierarchy_clocks_$(corner).log 2>&1; status=$$?; grep -A30 "^corner" $(CHECK_TOP)/logs/hierarchy_clocks_$(corner).log \
		| grep -v "^\[" ; test $$status = 0 &&) true
check-clock-case: $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_PARTITION)/cases
	LAYOUT_DB=$(CHECK_TOP)/final.odb BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef CASE_NETLIST=$(CHECK_PARTITION)/cases/late_partition_clock.v \
		$(LAYOUT) tests/cases/late_partition_clock.tcl > /dev/null
	$(call expect_fault,$(HIERARCHY_ENV) TOP_NETLIST=$(CHECK_PARTITION)/cases/late_partition_clock.v CORNERS=ss $(LAYOUT) \
		flow/hierarchy_clocks.tcl,late_partition_clock,CLOCKS FAIL)

# Flat timing of both levels together, one session for each corner and mode, and the check seen to fail on
# constraints whose core clock is 15% faster
FLAT_ENV = $(CHECK_KIT) TOP_NETLIST=$(CHECK_TOP)/final.v PARTITION_NETLIST=$(CHECK_PARTITION)/final.v TOP_SPEF=$(CHECK_TOP)/final.spef \
	PARTITION_SPEF=$(CHECK_PARTITION)/final.spef
flat-timing: $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_TOP)/logs
	@status=0; for corner in ss ff; do for mode in func shift; do \
		log=$(CHECK_TOP)/logs/flat_$${corner}_$$mode.log; \
		$(FLAT_ENV) SDC=constraints/prc_top.sdc CORNERS=$$corner SIGNOFF_MODE=$$mode \
			PIN_SLACKS=$(CHECK_TOP)/logs/flat_pins_$${corner}_$$mode.csv $(LAYOUT) flow/flat_timing.tcl \
			> $$log 2>&1 || status=1; \
		grep -A7 "^flat timing" $$log; \
		grep "^FLAT" $$log || (tail -5 $$log; echo "FLAT FAIL $$corner $$mode: no verdict in $$log"); \
		grep -q "^FLAT PASS" $$log || status=1; \
	done; done; exit $$status
check-flat-case: $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_PARTITION)/cases
	$(call expect_fault,$(FLAT_ENV) SDC=tests/cases/fast_clock.sdc CORNERS=ss SIGNOFF_MODE=func $(LAYOUT) \
		flow/flat_timing.tcl,fast_clock,FLAT FAIL ss func: setup -)

# Flat timing with the coupling capacitance of the extraction grounded at a Miller factor: 2 for setup at
# SS and 0 for hold at FF. Sign-off times no coupling, so this bounds it.
crosstalk-timing: $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_TOP)/logs
	@status=0; for corner in ss ff; do for mode in func shift; do \
		log=$(CHECK_TOP)/logs/crosstalk_$${corner}_$$mode.log; \
		$(FLAT_ENV) SDC=constraints/prc_top.sdc CORNERS=$$corner SIGNOFF_MODE=$$mode \
			PATH_NETS=$(CHECK_TOP)/logs/crosstalk_path_$${corner}_$$mode.txt $(LAYOUT) flow/crosstalk_timing.tcl \
			> $$log 2>&1 || status=1; \
		grep -A4 "^crosstalk timing at" $$log; \
		grep "^CROSSTALK" $$log || (tail -5 $$log; echo "CROSSTALK FAIL $$corner $$mode: no verdict in $$log"); \
		grep -q "^CROSSTALK PASS" $$log || status=1; \
	done; done; exit $$status

# The check is seen to fail at SS in func mode on the extraction with the coupling of the three most
# coupled nets of its own worst path tripled. The grade's layouts meet the bound, so any setup miss tells
# the case apart (on the grade: -89.0 ps on 36 ends).
CROSSTALK_CASE = $(CHECK_PARTITION)/cases/coupled_path
check-crosstalk-case: $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_PARTITION)/cases
	rm -f $(CROSSTALK_CASE).nets
	$(FLAT_ENV) SDC=constraints/prc_top.sdc CORNERS=ss SIGNOFF_MODE=func PATH_NETS=$(CROSSTALK_CASE).nets $(LAYOUT) \
		flow/crosstalk_timing.tcl > $(CROSSTALK_CASE)_source.log 2>&1; \
		test -s $(CROSSTALK_CASE).nets || (tail -5 $(CROSSTALK_CASE)_source.log; exit 1)
	python3 tests/cases/coupled_path.py $(CROSSTALK_CASE).nets $(CHECK_TOP)/final.spef $(CHECK_PARTITION)/final.spef \
		$(CROSSTALK_CASE) 3 3
	$(call expect_fault,$(FLAT_ENV) TOP_SPEF=$(CROSSTALK_CASE)_top.spef PARTITION_SPEF=$(CROSSTALK_CASE)_partition.spef \
		SDC=constraints/prc_top.sdc CORNERS=ss SIGNOFF_MODE=func $(LAYOUT) flow/crosstalk_timing.tcl,coupled_path,CROSSTALK FAIL ss func: setup -)

# Timing across the partitions' ports from their views, as the top's sign-off reads them, for each corner
# and mode; compared with flat timing in the run records. No prerequisites, so that it can read any build.
boundary-timing:
	mkdir -p $(CHECK_TOP)/logs
	@status=0; for corner in ss ff; do for mode in func shift; do \
		log=$(CHECK_TOP)/logs/boundary_$${corner}_$$mode.log; \
		upper=$$(echo $$corner | tr a-z A-Z); \
		env $(CHECK_KIT) TOP_NETLIST=$(CHECK_TOP)/final.v TOP_SPEF=$(CHECK_TOP)/final.spef SDC=constraints/prc_top.sdc \
			BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef BLOCK_LIBS_$$upper=$(CHECK_PARTITION)/prc_partition_$$corner.lib \
			CORNERS=$$corner SIGNOFF_MODE=$$mode PIN_SLACKS=$(CHECK_TOP)/logs/view_pins_$${corner}_$$mode.csv \
			$(LAYOUT) flow/boundary_timing.tcl > $$log 2>&1 || status=1; \
		grep -A4 "^boundary timing" $$log || (tail -5 $$log; status=1); \
		grep -q "^BOUNDARY DONE" $$log || status=1; \
	done; done; exit $$status

# The views against flat timing, pin by pin: setup at SS and hold at FF in both modes, from what
# boundary-timing and flat-timing write. No register path may read more than 0.5 ps better from the views,
# which is the interpolation of the views' tables. Port paths are timed against a reference register that
# differs between the two, and get 5 ps.
BOUNDARY_CASES = $(foreach case,ss_func:setup ss_shift:setup ff_func:hold ff_shift:hold,\
	$(word 1,$(subst :, ,$(case))):$(word 2,$(subst :, ,$(case))):$(CHECK_TOP)/logs/view_pins_$(word 1,$(subst :, ,$(case))).csv:$(CHECK_TOP)/logs/flat_pins_$(word 1,$(subst :, ,$(case))).csv)
boundary-compare:
	python3 flow/compare_boundary.py 0.5 5 $(BOUNDARY_CASES)

# The comparison is seen to fail on pins of views written without the derates
check-boundary-case:
	mkdir -p $(CHECK_PARTITION)/cases
	$(call expect_fault,python3 flow/compare_boundary.py 0.5 5 \
		ff_func:hold:tests/cases/optimistic_view_pins.csv:tests/cases/optimistic_flat_pins.csv,optimistic_views,BOUNDARY COMPARE FAIL: 4 pins)

# The completion of the partition's views is seen to fail on timing of which one point is 0.2 ps late
check-view-case:
	$(call expect_fault,python3 flow/complete_view.py complete tests/cases/thinned_view.lib tests/cases/perturbed_view_points.csv \
		$(VIEW_TOLERANCE) $(VIEW_TRANSITION_MARGIN) $(CHECK_PARTITION)/cases/perturbed_view.lib,perturbed_view_points,COMPLETE VIEW FAIL: 30 points of the view differ)

# The top's supply feed points: bumps over its M9 mesh, for sign-off's power.sources
signoff/prc_top.bumps.toml: $(CHECK_TOP)/final.def flow/bumps.py
	python3 flow/bumps.py $< $@

# Control outputs of the routed netlists after a reset of minimum length from an all-X start
define reset_state
	$(SIMULATOR) $(SIM)/cells.v $(MEMORY_MODELS) $(1) flow/reset_state_tb.sv --top reset_state_tb -nospecify \
		--threads $(THREADS) --build-threads $(THREADS) $(2) > $(3) 2>&1 || (grep "RESET" $(3) | head -20; echo "RESET FAIL $(3)"; exit 1)
	@grep "RESET PASS" $(3) || (tail -5 $(3); echo "RESET FAIL $(3): no end"; exit 1)
endef
reset-state: $(SIM)/cells.v $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	$(call reset_state,$(CHECK_PARTITION)/final.v,,$(CHECK_PARTITION)/logs/reset_state.log)
	$(call reset_state,$(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v,-DLEVEL_TOP,$(CHECK_TOP)/logs/reset_state.log)

# The reset simulation is seen to fail on a top whose wt_last register has lost its reset
check-reset-case: $(SIM)/cells.v $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_PARTITION)/cases
	python3 tests/cases/lost_reset.py $(CHECK_TOP)/final.v $(CHECK_PARTITION)/cases/lost_reset.v
	$(call expect_fault,$(SIMULATOR) $(SIM)/cells.v $(MEMORY_MODELS) $(CHECK_PARTITION)/final.v $(CHECK_PARTITION)/cases/lost_reset.v \
		flow/reset_state_tb.sv --top reset_state_tb -nospecify --threads $(THREADS) --build-threads $(THREADS) -DLEVEL_TOP,lost_reset,RESET FAIL wt_last)

# Targets that sign-off does not measure, on the final databases: SLVT share per level, the top's floorplan
# and the weight-set turnaround of every bench run that prints one
TURNAROUND_RUNS = workload backpressure ahb reset_core reset_ahb reset_both sweep_copy_core sweep_copy_ahb malformed swap stall
TURNAROUND_LOGS = $(foreach run,$(TURNAROUND_RUNS),$(BENCH_OUT)/+test=$(run)$(COMMA)+seed=1.log)
check-targets: bench-four-state $(CHECK_PARTITION)/final.odb $(CHECK_TOP)/final.odb
	python3 flow/check_slvt.py 25 $(CHECK_PARTITION)/final.v $(CHECK_TOP)/final.v
	@$(CHECK_KIT) BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef LAYOUT_DB=$(CHECK_TOP)/final.odb $(LAYOUT) flow/check_top_floorplan.tcl > $(CHECK_TOP)/logs/check_top_floorplan.log 2>&1; \
	status=$$?; grep -E "^(channel|spine|CHECK|  )" $(CHECK_TOP)/logs/check_top_floorplan.log; exit $$status
	python3 flow/check_turnaround.py $(BENCH_PERIOD) 30 $(TURNAROUND_LOGS)

# Each of these checks, and the utilization, channel, pin side and scan enable checks of the partition's
# floorplan, seen to fail on its bad input from tests/cases
check-target-cases: $(CHECK_PARTITION)/place.odb $(CHECK_TOP)/final.odb
	mkdir -p $(CHECK_PARTITION)/cases $(CHECK_TOP)/cases
	$(call expect_fault,python3 flow/check_slvt.py 25 tests/cases/slvt_heavy.v,slvt_heavy,28.57%$(COMMA) over 25%)
	$(call expect_fault,python3 flow/check_slvt.py 25 tests/cases/no_cells.v,no_cells,holds no standard cells)
	$(call expect_fault,python3 flow/check_turnaround.py 1.176 30 tests/cases/turnaround_over.log,turnaround_over,30.013 us in)
	$(call expect_fault,python3 flow/check_turnaround.py 1.176 30 tests/cases/turnaround_missing.log,turnaround_missing,no turnaround figure)
	LAYOUT_DB=$(CHECK_PARTITION)/place.odb CASE_DB=$(CHECK_PARTITION)/cases/grown_cells.odb $(LAYOUT) tests/cases/grown_cells.tcl > /dev/null
	$(call expect_fault,LAYOUT_DB=$(CHECK_PARTITION)/cases/grown_cells.odb $(LAYOUT) flow/check_floorplan.tcl,grown_cells,starting utilization 0.581)
	LAYOUT_DB=$(CHECK_PARTITION)/place.odb CASE_DB=$(CHECK_PARTITION)/cases/narrow_channel.odb $(LAYOUT) tests/cases/narrow_channel.tcl > /dev/null
	$(call expect_fault,LAYOUT_DB=$(CHECK_PARTITION)/cases/narrow_channel.odb $(LAYOUT) flow/check_floorplan.tcl,narrow_channel,pin channel of 8.00 um)
	LAYOUT_DB=$(CHECK_PARTITION)/place.odb CASE_DB=$(CHECK_PARTITION)/cases/west_pin.odb $(LAYOUT) tests/cases/west_pin.tcl > /dev/null
	$(call expect_fault,LAYOUT_DB=$(CHECK_PARTITION)/cases/west_pin.odb $(LAYOUT) flow/check_floorplan.tcl,west_pin,port wr_valid is not on the east edge)
	LAYOUT_DB=$(CHECK_PARTITION)/place.odb CASE_DB=$(CHECK_PARTITION)/cases/inverted_scan_enable.odb $(LAYOUT) tests/cases/inverted_scan_enable.tcl > /dev/null
	$(call expect_fault,LAYOUT_DB=$(CHECK_PARTITION)/cases/inverted_scan_enable.odb $(LAYOUT) flow/check_floorplan.tcl,inverted_scan_enable,/SE is not fed from scan_en)
	LAYOUT_DB=$(CHECK_TOP)/final.odb CASE_DB=$(CHECK_TOP)/cases/unmirrored_partition.odb BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef $(LAYOUT) tests/cases/unmirrored_partition.tcl > /dev/null
	$(call expect_fault,BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef LAYOUT_DB=$(CHECK_TOP)/cases/unmirrored_partition.odb $(LAYOUT) flow/check_top_floorplan.tcl,unmirrored_partition,signal pins of u_partition2 are off its west edge)
	LAYOUT_DB=$(CHECK_TOP)/final.odb CASE_DB=$(CHECK_TOP)/cases/wide_channel.odb BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef $(LAYOUT) tests/cases/wide_channel.tcl > /dev/null
	$(call expect_fault,BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef LAYOUT_DB=$(CHECK_TOP)/cases/wide_channel.odb $(LAYOUT) flow/check_top_floorplan.tcl,wide_channel,channel between the west partitions is 10.680 um)
	LAYOUT_DB=$(CHECK_TOP)/final.odb CASE_DB=$(CHECK_TOP)/cases/bank_in_partition.odb BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef $(LAYOUT) tests/cases/bank_in_partition.tcl > /dev/null
	$(call expect_fault,BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef LAYOUT_DB=$(CHECK_TOP)/cases/bank_in_partition.odb $(LAYOUT) flow/check_top_floorplan.tcl,bank_in_partition,weight bank u_bank1.u_macro lies outside the spine)
	LAYOUT_DB=$(CHECK_TOP)/final.odb CASE_DB=$(CHECK_TOP)/cases/misplaced_ports.odb BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef $(LAYOUT) tests/cases/misplaced_ports.tcl > /dev/null
	$(call expect_fault,BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef LAYOUT_DB=$(CHECK_TOP)/cases/misplaced_ports.odb $(LAYOUT) flow/check_top_floorplan.tcl,snd_on_north,port snd_valid is not on the west edge)
	$(call expect_fault,BLOCK_LEFS=$(CHECK_PARTITION)/prc_partition.lef LAYOUT_DB=$(CHECK_TOP)/cases/misplaced_ports.odb $(LAYOUT) flow/check_top_floorplan.tcl,wt_on_m8,port wt_last is on M8$(COMMA) above M7)

# Static IR drop of the two levels together, per rail, against the specification's 3%, from sign-off's runs;
# seen to fail on two reports whose VDD drops add to 3.07%
SIGNOFF_OUT = build/signoff
IR_PARTITION_REPORT ?= $(SIGNOFF_OUT)/prc_partition/report.json
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/prc_top/report.json
ir-budget:
	python3 flow/ir_budget.py $(IR_PARTITION_REPORT) $(IR_TOP_REPORT) 3
IR_CASES = tests/cases/ir_partition_report.json tests/cases/ir_top_report.json
check-ir-case:
	mkdir -p $(CHECK_PARTITION)/cases
	$(call expect_fault,python3 flow/ir_budget.py $(IR_CASES) 3,ir_over_budget,IR BUDGET FAIL)

# Sign-off of release 1.3 from a clean checkout, in two parts that the README names, each of which runs
# whole and fails on any failure. SIGNOFF_FLAGS=--release applies the release bars.
# signoff-850: the 850 MHz grade, both levels laid out on the updated kit with the completed partition
# views (the partition from 1.0's netlist, the top from the netlist of this RTL), sign-off's whole run on
# each (the partition before its top, since the top's levels check reads its verdict), the project's own
# checks on that build with their bad inputs, 1.1's partition byte for byte, both abstracts against 1.2's,
# the power of each level by class, the mutant proofs, the hand-off views with their comparison against
# flat timing, and the unit benches. The comparisons with 1.0's layouts and its ECO build run at release
# 1.2's commit, since the top's RTL has changed since (README, section "Release 1.3").
# signoff-1ghz: the 1 GHz grade (flow/grade.mk), its sign-off and checks, its partition against 1.2's byte
# for byte, its abstracts against the 850 MHz grade's, its energy per cycle against the 850 MHz grade's and
# its hand-off views.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
R11_CHECKS = CHECK_PARTITION=$(R11_PARTITION) CHECK_TOP=$(R11_TOP) IR_PARTITION_REPORT=$(SIGNOFF_OUT)/prc_partition_r11/report.json \
	IR_TOP_REPORT=$(SIGNOFF_OUT)/prc_top_r11/report.json
.PHONY: signoff-850 signoff-1ghz
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-850 || status=1; \
	$(MAKE) --no-print-directory signoff-1ghz || status=1; \
	exit $$status
signoff-850: $(R11_PARTITION)/final.odb $(R11_PARTITION_VIEWS) $(R11_TOP)/final.odb signoff/prc_top.bumps.toml $(KIT_BANNED)
	@status=0; \
	for config in prc_partition_r11 prc_top_r11; do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in scan-shift check-scan-case reset-state check-reset-case check-targets check-target-cases hierarchy-clocks \
		check-clock-case flat-timing check-flat-case boundary-timing boundary-compare check-boundary-case check-view-case \
		ir-budget check-ir-case; do \
		$(MAKE) --no-print-directory $$check $(R11_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-banned ECO_NETLISTS="$(R11_PARTITION)/final.v $(R11_TOP)/final.v" || status=1; \
	for check in release-1.1-partition check-eco-cases handoff handoff-compare check-handoff-case release-1.2-abstracts \
		mutant-proofs check-proof-cases unit-benches check-unit-mutants partition-checks \
		check-partition-mutants; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory power-classes check-power-case POWER_LEVELS="$(R11_POWER_LEVELS)" || status=1; \
	exit $$status
signoff-1ghz: $(GRADE_PARTITION)/final.odb $(GRADE_PARTITION_VIEWS) $(GRADE_TOP)/final.odb signoff/prc_top_1ghz.bumps.toml \
		$(R11_TOP)/final.odb $(R11_PARTITION_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	for check in release-1.2-partition-1ghz check-energy-case handoff-compare energy-1ghz handoff-1ghz check-abstracts-1ghz \
		check-abstract-case-1ghz handoff-compare-1ghz check-handoff-case-1ghz; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Sign-off of release 1.0 as it was released: both levels to GDS, then the ECO of both at the updated kit,
# sign-off's whole run on each of the four, the project's own checks on the frozen build and on the ECO
# build, the mutant proofs, and the hand-off views with their comparison against flat timing
signoff-1.0: $(PARTITION)/final.odb $(PARTITION_VIEWS) $(TOP)/final.odb signoff/prc_top.bumps.toml $(ECO_TOP)/final.odb
	@status=0; \
	for config in prc_partition prc_top prc_partition_eco prc_top_eco; do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in scan-shift check-scan-case reset-state check-reset-case check-targets check-target-cases hierarchy-clocks check-clock-case \
		flat-timing check-flat-case boundary-timing boundary-compare check-boundary-case ir-budget check-ir-case \
		check-kit-case check-eco-cases check-kept-case eco-checks mutant-proofs check-proof-cases \
		handoff-1.0 handoff-compare-1.0 check-handoff-case-1.0 unit-benches check-unit-mutants partition-checks \
		check-partition-mutants; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Final layouts of 1.0 rebuilt against those of its release run, byte for byte (at release 1.2's commit
# 7dcf0ab: the top's RTL has changed since), the partition of 1.1, which releases 1.2 and 1.3 keep, and
# the 850 MHz abstracts of both levels and the 1 GHz partition against 1.2's, which the top's RTL change
# must leave as they were
release-1.0-layouts: $(PARTITION)/final.def $(TOP)/final.def $(ECO_PARTITION)/final.def $(ECO_TOP)/final.def
	md5sum -c runs/release-1.0.md5
release-1.1-partition: $(R11_PARTITION)/final.def
	md5sum -c runs/release-1.1.md5
release-1.2-abstracts:
	md5sum -c runs/release-1.2-abstracts.md5
release-1.2-partition-1ghz: $(GRADE_PARTITION)/final.def
	md5sum -c runs/release-1.2-1ghz.md5

# Checks on the placed partition: constraints, macros and supplies; floorplan and scan targets
check-place check-floorplan: $(PARTITION)/place.odb
	@script=$$(echo $@ | sed 's/check-place/check_placed/; s/check-floorplan/check_floorplan/'); \
	$(PARTITION_ENV) LAYOUT_DB=$< $(LAYOUT) flow/$$script.tcl > $(PARTITION)/logs/$$script.log 2>&1; \
	status=$$?; grep -A50 "^CHECK" $(PARTITION)/logs/$$script.log; exit $$status

# Each check is seen to fail on its bad input from tests/cases
define expect_fault
	@mkdir -p $(CHECK_PARTITION)/cases
	@if $(1) > $(CHECK_PARTITION)/cases/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(CHECK_PARTITION)/cases/$(2).log || (tail -5 $(CHECK_PARTITION)/cases/$(2).log; echo "$(2): no '$(3)'"; exit 1)
	@echo "$(2): failed as it should, on '$(3)'"
endef
check-cases: $(PARTITION)/place.odb
	mkdir -p $(PARTITION)/cases
	LAYOUT_DB=$< CASE_DB=$(PARTITION)/cases/flipped_macro.odb $(LAYOUT) tests/cases/flipped_macro.tcl > /dev/null
	$(call expect_fault,LAYOUT_DB=$(PARTITION)/cases/flipped_macro.odb $(LAYOUT) flow/check_floorplan.tcl,flipped_macro,is R0$(COMMA) not MY)
	LAYOUT_DB=$< CASE_DB=$(PARTITION)/cases/unfed_supply.odb $(LAYOUT) tests/cases/unfed_supply.tcl > /dev/null
	$(call expect_fault,$(PARTITION_ENV) LAYOUT_DB=$(PARTITION)/cases/unfed_supply.odb $(LAYOUT) flow/check_placed.tcl,unfed_supply,is not on the grid)
	$(call expect_fault,$(PARTITION_ENV) LAYOUT_DB=$< SDC=tests/cases/unmatched.sdc $(LAYOUT) flow/check_placed.tcl,unmatched,constraints match nothing)
	$(call expect_fault,$(PARTITION_ENV) LAYOUT_DB=$< SDC=tests/cases/unconstrained.sdc $(LAYOUT) flow/check_placed.tcl,unconstrained,constraints leave gaps)

# Equivalence of the placed netlist with the RTL, in functional mode
$(PARTITION)/functional.v: $(PARTITION)/place.odb flow/functional_netlist.tcl
	$(PARTITION_ENV) LAYOUT_DB=$< NETLIST_OUT=$(@D) $(LAYOUT) flow/functional_netlist.tcl > $(@D)/logs/functional_netlist.log 2>&1
equivalence: $(PARTITION)/functional.v
	EQUIV_FILES="$(PARTITION_FILES)" EQUIV_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS)" \
	sh tools/equivalence.sh prc_partition $< $(PARTITION)/stages $(PARTITION)/equivalence

# Sign-off's early checks of constraints and taps on each placed level
early: $(PARTITION)/place.odb $(TOP)/place.odb
	signoff run signoff/prc_partition.toml --early $(PARTITION)/place.def
	signoff run signoff/prc_top.toml --early $(TOP)/place.def

# Congestion of each placed level by a global route, and pictures of the placed levels
congestion: $(PARTITION)/place.odb $(TOP)/place.odb
	$(PARTITION_ENV) LAYOUT_DB=$(PARTITION)/place.odb $(LAYOUT) flow/report_congestion.tcl > $(PARTITION)/logs/congestion.log
	$(TOP_ENV) LAYOUT_DB=$(TOP)/place.odb $(LAYOUT) flow/report_congestion.tcl > $(TOP)/logs/congestion.log
	@grep -h -A10 "Final congestion report" $(PARTITION)/logs/congestion.log $(TOP)/logs/congestion.log
pictures: $(PARTITION)/place.odb $(TOP)/place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PARTITION)/place.def LAYOUT_IMAGE=$(PARTITION)/place.png \
	$(LAYOUT_VIEW) flow/picture.tcl > $(PARTITION)/logs/picture.log
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/place.def LAYOUT_IMAGE=$(TOP)/place.png BLOCK_LEFS=$(PARTITION)/prc_partition.lef \
	$(LAYOUT_VIEW) flow/picture.tcl > $(TOP)/logs/picture.log

# Pictures of the routed levels, kept reduced in doc/images
final-pictures: $(PARTITION)/final.odb $(TOP)/final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PARTITION)/final.def LAYOUT_IMAGE=$(PARTITION)/final.png \
	$(LAYOUT_VIEW) flow/picture.tcl > $(PARTITION)/logs/final_picture.log
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/final.def LAYOUT_IMAGE=$(TOP)/final.png BLOCK_LEFS=$(PARTITION)/prc_partition.lef \
	$(LAYOUT_VIEW) flow/picture.tcl > $(TOP)/logs/final_picture.log
	convert $(PARTITION)/final.png -resize 800x800 doc/images/partition_final.png
	convert $(TOP)/final.png -resize 1000x1000 doc/images/top_final.png

# The flow's part of continuous integration
ci-flow: check-place check-floorplan check-cases equivalence early

COMMA = ,
.PRECIOUS: %.stamp

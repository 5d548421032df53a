# Build of Pukaki-PRC: synthesis, floorplan and placement of each level, then sign-off

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include flow/config.mk
include tests/checks.mk

BUILD = build/flow
PARTITION = $(BUILD)/prc_partition
TOP = $(BUILD)/prc_top
PARTITION_FILES ?= $(shell python3 flow/design_files.py designs/prc_partition.json)
TOP_FILES ?= $(shell python3 flow/design_files.py design.json)
PARTITION_VIEWS = $(PARTITION)/prc_partition.lef $(PARTITION)/prc_partition_ss.lib $(PARTITION)/prc_partition_tt.lib \
	$(PARTITION)/prc_partition_ff.lib
KIT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIBS_SS) $(CELL_LIBS_TT) $(CELL_LIBS_FF) $(MACRO_LIBS) $(WIRE_RC) $(TRACKS)

export THREADS TECH_LEF CELL_LEF MACRO_LEFS WIRE_RC TRACKS CELL_LIBS_SS CELL_LIBS_TT CELL_LIBS_FF MACRO_LIBS DONT_USE

.PHONY: synth floorplan place top-synth top-floorplan top-place check-place check-floorplan check-cases equivalence early \
	congestion pictures ci-flow FORCE
synth: $(PARTITION)/synth.v
floorplan: $(PARTITION)/floorplan.odb
place: $(PARTITION)/place.odb

# Each stage reruns when the content of its inputs changes: its stamp is rewritten only then
%.stamp: FORCE
	@python3 flow/stamp.py $@ $(STAGE_INPUTS) -- $(STAGE_SETTINGS)

# What a layout session of each level reads besides the kit
PARTITION_ENV = RESULTS=$(PARTITION) SDC=constraints/prc_partition.sdc
TOP_ENV = RESULTS=$(TOP) SDC=constraints/prc_top.sdc BLOCK_LEFS=$(PARTITION)/prc_partition.lef \
	BLOCK_LIBS_SS=$(PARTITION)/prc_partition_ss.lib BLOCK_LIBS_TT=$(PARTITION)/prc_partition_tt.lib \
	BLOCK_LIBS_FF=$(PARTITION)/prc_partition_ff.lib

# A layout stage: one script of flow/ on the saved result of the stage before
define layout_stage
	mkdir -p $(@D)/logs
	$(2) $(LAYOUT) -log $(@D)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 || (tail -20 $(@D)/logs/$(1).log; exit 1)
endef

# Synthesis
$(PARTITION)/synth.stamp: STAGE_INPUTS = tools/synth.tcl constraints/prc_partition.sdc $(PARTITION_FILES) $(KIT_VIEWS)
$(PARTITION)/synth.stamp: STAGE_SETTINGS = "$(DONT_USE)"
$(PARTITION)/synth.v: $(PARTITION)/synth.stamp
	mkdir -p $(@D)/logs
	SYNTH_TOP=prc_partition SYNTH_OUT=$(@D) SYNTH_SDC=constraints/prc_partition.sdc SYNTH_FILES="$(PARTITION_FILES)" \
	SYNTH_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SYNTH_WIRE_RC=$(WIRE_RC) \
	$(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_results.txt

# Floorplan, macros, pins, taps, power grid and scan flops
$(PARTITION)/floorplan.stamp: STAGE_INPUTS = $(PARTITION)/synth.v constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_floorplan.tcl flow/scan_swap.tcl
$(PARTITION)/floorplan.stamp: $(PARTITION)/synth.v
$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.stamp
	$(call layout_stage,partition_floorplan,$(PARTITION_ENV))

# Placement with the scan chains stitched by location
$(PARTITION)/place.stamp: STAGE_INPUTS = $(PARTITION)/floorplan.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_place.tcl flow/scan_stitch.tcl
$(PARTITION)/place.stamp: $(PARTITION)/floorplan.odb
$(PARTITION)/place.odb: $(PARTITION)/place.stamp
	$(call layout_stage,partition_place,$(PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_place.log

# Views of the partition for the top: LEF abstract and a timing model for each corner, one session each
$(PARTITION)/abstract.stamp: $(PARTITION)/place.odb
$(PARTITION)/abstract.stamp: STAGE_INPUTS = $(PARTITION)/place.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/partition_abstract.tcl
$(PARTITION_VIEWS) &: $(PARTITION)/abstract.stamp
	$(PARTITION_ENV) CORNERS=ss LAYOUT_DB=$(PARTITION)/place.odb $(LAYOUT) -log $(PARTITION)/logs/abstract_ss.log flow/partition_abstract.tcl > /dev/null
	$(PARTITION_ENV) CORNERS=tt LAYOUT_DB=$(PARTITION)/place.odb $(LAYOUT) -log $(PARTITION)/logs/abstract_tt.log flow/partition_abstract.tcl > /dev/null
	$(PARTITION_ENV) CORNERS=ff LAYOUT_DB=$(PARTITION)/place.odb $(LAYOUT) -log $(PARTITION)/logs/abstract_ff.log flow/partition_abstract.tcl > /dev/null

# Top level: the partition is a block, timed by its views
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.stamp: $(PARTITION_VIEWS)
$(TOP)/synth.stamp: STAGE_INPUTS = tools/synth.tcl constraints/prc_top.sdc $(TOP_FILES) $(KIT_VIEWS) $(PARTITION_VIEWS)
$(TOP)/synth.stamp: STAGE_SETTINGS = "$(DONT_USE)"
$(TOP)/synth.v: $(TOP)/synth.stamp
	mkdir -p $(@D)/logs
	SYNTH_TOP=prc_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/prc_top.sdc SYNTH_FILES="$(TOP_FILES)" SYNTH_BLACKBOXES=prc_partition \
	SYNTH_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS) $(PARTITION)/prc_partition_ss.lib" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(PARTITION)/prc_partition.lef" SYNTH_WIRE_RC=$(WIRE_RC) \
	$(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_results.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v
$(TOP)/floorplan.stamp: STAGE_INPUTS = $(TOP)/synth.v constraints/prc_top.sdc $(KIT_VIEWS) $(PARTITION_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/top_floorplan.tcl flow/scan_swap.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout_stage,top_floorplan,$(TOP_ENV))

$(TOP)/place.stamp: $(TOP)/floorplan.odb
$(TOP)/place.stamp: STAGE_INPUTS = $(TOP)/floorplan.odb constraints/prc_top.sdc $(KIT_VIEWS) $(PARTITION_VIEWS) \
	flow/platform.tcl flow/read_constraints.tcl flow/top_place.tcl flow/scan_stitch.tcl
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout_stage,top_place,$(TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_place.log

# Checks on the placed partition: constraints, macros and supplies; floorplan and scan targets
check-place check-floorplan: $(PARTITION)/place.odb
	@script=$$(echo $@ | sed 's/check-place/check_placed/; s/check-floorplan/check_floorplan/'); \
	$(PARTITION_ENV) LAYOUT_DB=$< $(LAYOUT) flow/$$script.tcl > $(PARTITION)/logs/$$script.log 2>&1; \
	status=$$?; grep -A50 "^CHECK" $(PARTITION)/logs/$$script.log; exit $$status

# Each check is seen to fail on its bad input from tests/cases
define expect_fault
	@if $(1) > $(PARTITION)/cases/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(PARTITION)/cases/$(2).log || (tail -5 $(PARTITION)/cases/$(2).log; echo "$(2): no '$(3)'"; exit 1)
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

# The flow's part of continuous integration
ci-flow: check-place check-floorplan check-cases equivalence early

COMMA = ,
.PRECIOUS: %.stamp

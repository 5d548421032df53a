# The 1 GHz speed grade: both levels synthesized again from their RTL at a 1.000 ns core period and laid out
# on the updated kit in the outline, pins, macros and bumps of the 850 MHz grade. The stage scripts are those
# of release 1.1; the settings below are where the grade differs.

GRADE = build/grade
GRADE_PARTITION = $(GRADE)/prc_partition
GRADE_TOP = $(GRADE)/prc_top
GRADE_PARTITION_VIEWS = $(GRADE_PARTITION)/prc_partition.lef $(GRADE_PARTITION)/prc_partition_ss.lib \
	$(GRADE_PARTITION)/prc_partition_tt.lib $(GRADE_PARTITION)/prc_partition_ff.lib $(GRADE_PARTITION)/prc_partition_ss.latency
GRADE_PERIOD = 1000
# The netlists come from synthesis at the grade's period, or with GRADE_NETLISTS=frozen from the 850 MHz
# synthesis as frozen
GRADE_NETLISTS ?= synth
GRADE_PARTITION_FILES = $(shell python3 flow/design_files.py designs/prc_partition_1ghz.json)
GRADE_TOP_FILES = $(shell python3 flow/design_files.py designs/prc_top_1ghz.json)

# SLVT beside LVT, from the updated kit: its Liberty copies where it bans cells, the platform's elsewhere.
# LVT comes first, so that flops and clock buffers stay LVT.
GRADE_KIT_LIBS_SS = $(KIT)/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $(KIT)/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(KIT)/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
GRADE_SLVT_SS = $(GRADE_KIT_LIBS_SS) $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_2*.lib.gz) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_2*.lib.gz)
GRADE_SLVT_TT = $(subst _SS_,_TT_,$(GRADE_SLVT_SS))
GRADE_SLVT_FF = $(subst _SS_,_FF_,$(GRADE_SLVT_SS))
GRADE_KIT_LIBS = $(GRADE_KIT_LIBS_SS) $(subst _SS_,_TT_,$(GRADE_KIT_LIBS_SS)) $(subst _SS_,_FF_,$(GRADE_KIT_LIBS_SS))
$(GRADE_KIT_LIBS): $(KIT)/summary.txt
GRADE_CELL_LEF = $(CELL_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_CELL_GDS = $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GRADE_DONT_USE = $(DONT_USE) $(shell cat $(KIT_DONT_USE) 2>/dev/null)
GRADE_KIT = CELL_LIBS_SS="$(CELL_LIBS_SS) $(GRADE_SLVT_SS)" CELL_LIBS_TT="$(CELL_LIBS_TT) $(GRADE_SLVT_TT)" \
	CELL_LIBS_FF="$(CELL_LIBS_FF) $(GRADE_SLVT_FF)" CELL_LEF="$(GRADE_CELL_LEF)" CELL_GDS="$(GRADE_CELL_GDS)" \
	CORE_PERIOD=$(GRADE_PERIOD)
GRADE_VIEWS = $(GRADE_SLVT_SS) $(GRADE_SLVT_TT) $(GRADE_SLVT_FF) $(GRADE_CELL_LEF) $(GRADE_CELL_GDS)

# The 850 MHz partition's core, which the grade keeps
GRADE_CORE_SIZE = 106.056 159.300

GRADE_HOOKS = $(R11_HOOKS)
GRADE_SETUP_MARGIN = 10
GRADE_CLOCK_BUFFERS = $(R11_CLOCK_BUFFERS)
GRADE_SETTINGS = $(GRADE_KIT) WIRE_RC=$(KIT_WIRE_RC) RCX_RULES=$(KIT_RCX_RULES) LAYOUT_HOOKS=$(GRADE_HOOKS) \
	SETUP_MARGIN=$(GRADE_SETUP_MARGIN) HOLD_AT_CTS=0 PLACER_REPAIR=0 PLACE_SETUP_REPAIR="" \
	CLOCK_BUFFERS=$(GRADE_CLOCK_BUFFERS)
GRADE_INPUTS = $(KIT_VIEWS) $(ECO_KIT_VIEWS) $(GRADE_VIEWS) $(GRADE_HOOKS) $(LAYOUT_HOOKS) flow/platform.tcl \
	flow/read_constraints.tcl

# The repairs on the routed database of each level see the crosstalk bound of crosstalk-timing, and keep
# 10 ps of setup under it: with none, the partition's operand pre-select read -2.9 ps on the final
# extraction after a repair to +0.1 ps on estimated wires
GRADE_COUPLING = ss 2 ff 0
GRADE_REPAIR_SETUP_MARGIN = 10
# The top keeps 50 ps: flat timing finds the reference register of the port budgets inside a partition,
# whose clock under the bound arrives earlier against the top's output registers, and read wt_data 41 ps
# worse than the top's own timing did (-30.5 against +10.7 ps)
GRADE_TOP_REPAIR_SETUP_MARGIN = 50
# The top's repairs spend more area for slack than by default: they stopped at +24.5 ps of the 50 (RSZ-9933)
# while undersized inverters drove the output ports' wires
GRADE_AREA_PER_PERIOD = 20

GRADE_PARTITION_ENV = RESULTS=$(GRADE_PARTITION) SDC=constraints/prc_partition.sdc $(GRADE_SETTINGS) \
	DONT_USE="$(GRADE_DONT_USE)" CORE_SIZE="$(GRADE_CORE_SIZE)"
GRADE_TOP_DONT_USE = $(GRADE_DONT_USE) HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
# The top's M8 and M9 straps at a pitch of 8 um, so that every 16 um pad of either net meets two straps of
# its own net: at 12 um each VDD pad met two and each VSS pad one (216 VSS feed points against 450 for VDD)
GRADE_STRAPS_M8 = 1.6 2.4 8.0 3.0
GRADE_STRAPS_M9 = 1.6 2.4 8.0 2.276
GRADE_TOP_ENV = RESULTS=$(GRADE_TOP) SDC=constraints/prc_top.sdc $(GRADE_SETTINGS) DONT_USE="$(GRADE_TOP_DONT_USE)" \
	SCAN_NOT_LAST=$(R11_TOP_SCAN_NOT_LAST) HOLD_MISSED_ONLY=1 STRAPS_M8="$(GRADE_STRAPS_M8)" STRAPS_M9="$(GRADE_STRAPS_M9)" BLOCK_LEFS=$(GRADE_PARTITION)/prc_partition.lef \
	BLOCK_LATENCY=$(GRADE_PARTITION)/prc_partition_ss.latency \
	BLOCK_LIBS_SS=$(GRADE_PARTITION)/prc_partition_ss.lib BLOCK_LIBS_TT=$(GRADE_PARTITION)/prc_partition_tt.lib \
	BLOCK_LIBS_FF=$(GRADE_PARTITION)/prc_partition_ff.lib

.PHONY: grade grade-partition grade-place grade-top-place
grade: $(GRADE_TOP)/final.odb
grade-partition: $(GRADE_PARTITION)/final.odb $(GRADE_PARTITION_VIEWS)
grade-place: $(GRADE_PARTITION)/place.odb
grade-top-place: $(GRADE_TOP)/place.odb

# Synthesis at the grade's period with both thresholds
define grade_synthesis
	mkdir -p $(@D)/logs
	CORE_PERIOD=$(GRADE_PERIOD) SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$(1).sdc SYNTH_FILES="$(2)" \
	SYNTH_LIBS="$(CELL_LIBS_SS) $(GRADE_SLVT_SS) $(MACRO_LIBS) $(3)" SYNTH_DONT_USE="$(GRADE_DONT_USE)" \
	SYNTH_LEFS="$(TECH_LEF) $(GRADE_CELL_LEF) $(MACRO_LEFS) $(4)" SYNTH_WIRE_RC=$(KIT_WIRE_RC) $(5) \
	$(SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_results.txt
endef

ifeq ($(GRADE_NETLISTS),frozen)
$(GRADE_PARTITION)/synth.v: $(PARTITION)/synth.v
	mkdir -p $(@D)/logs
	cp $< $@
$(GRADE_TOP)/synth.v: $(TOP)/synth.v
	mkdir -p $(@D)/logs
	cp $< $@
else
$(GRADE_PARTITION)/synth.stamp: private STAGE_INPUTS = tools/synth.tcl constraints/prc_partition.sdc $(GRADE_PARTITION_FILES) \
	$(KIT_VIEWS) $(ECO_KIT_VIEWS) $(GRADE_VIEWS)
$(GRADE_PARTITION)/synth.stamp: private STAGE_SETTINGS = "$(GRADE_DONT_USE)" $(GRADE_PERIOD)
$(GRADE_PARTITION)/synth.stamp: $(ECO_KIT_VIEWS)
$(GRADE_PARTITION)/synth.v: $(GRADE_PARTITION)/synth.stamp
	$(call grade_synthesis,prc_partition,$(GRADE_PARTITION_FILES))

$(GRADE_TOP)/synth.stamp: private STAGE_INPUTS = tools/synth.tcl constraints/prc_top.sdc $(GRADE_TOP_FILES) \
	$(KIT_VIEWS) $(ECO_KIT_VIEWS) $(GRADE_VIEWS) $(GRADE_PARTITION_VIEWS)
$(GRADE_TOP)/synth.stamp: private STAGE_SETTINGS = "$(GRADE_DONT_USE)" $(GRADE_PERIOD)
$(GRADE_TOP)/synth.stamp: $(GRADE_PARTITION_VIEWS)
$(GRADE_TOP)/synth.v: $(GRADE_TOP)/synth.stamp
	$(call grade_synthesis,prc_top,$(GRADE_TOP_FILES),$(GRADE_PARTITION)/prc_partition_ss.lib,\
		$(GRADE_PARTITION)/prc_partition.lef,SYNTH_BLACKBOXES=prc_partition)
endif

$(GRADE_PARTITION)/floorplan.stamp $(GRADE_TOP)/floorplan.stamp: $(ECO_KIT_VIEWS)

# Partition
$(GRADE_PARTITION)/floorplan.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/synth.v constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/partition_floorplan.tcl flow/scan_swap.tcl
$(GRADE_PARTITION)/floorplan.stamp: private STAGE_SETTINGS = "$(GRADE_CORE_SIZE)" $(GRADE_PERIOD)
$(GRADE_PARTITION)/floorplan.stamp: $(GRADE_PARTITION)/synth.v
$(GRADE_PARTITION)/floorplan.odb: $(GRADE_PARTITION)/floorplan.stamp
	$(call layout_stage,partition_floorplan,$(GRADE_PARTITION_ENV))

$(GRADE_PARTITION)/place.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/floorplan.odb constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/partition_place.tcl flow/scan_stitch.tcl
$(GRADE_PARTITION)/place.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)"
$(GRADE_PARTITION)/place.stamp: $(GRADE_PARTITION)/floorplan.odb
$(GRADE_PARTITION)/place.odb: $(GRADE_PARTITION)/place.stamp
	$(call layout_stage,partition_place,$(GRADE_PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_place.log

$(GRADE_PARTITION)/cts.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/place.odb constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/partition_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl
$(GRADE_PARTITION)/cts.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)"
$(GRADE_PARTITION)/cts.stamp: $(GRADE_PARTITION)/place.odb
$(GRADE_PARTITION)/cts.odb: $(GRADE_PARTITION)/cts.stamp
	$(call layout_stage,partition_cts,$(GRADE_PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_cts.log

$(GRADE_PARTITION)/route.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/cts.odb constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/partition_route.tcl flow/fill_cells.tcl flow/route_violations.tcl tools/hold_repair.tcl
$(GRADE_PARTITION)/route.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)"
$(GRADE_PARTITION)/route.stamp: $(GRADE_PARTITION)/cts.odb
$(GRADE_PARTITION)/route.odb: $(GRADE_PARTITION)/route.stamp
	$(call layout_stage,partition_route,$(GRADE_PARTITION_ENV))
	@grep -E "^(worst slack)|Number of violations" $(@D)/logs/partition_route.log | tail -3

$(GRADE_PARTITION)/repair.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/route.odb constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl tools/hold_repair.tcl tools/repair_effort.tcl
$(GRADE_PARTITION)/repair.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)" $(R11_PARTITION_SLEW_MARGIN) \
	"$(GRADE_COUPLING)" $(GRADE_REPAIR_SETUP_MARGIN)
$(GRADE_PARTITION)/repair.stamp: $(GRADE_PARTITION)/route.odb
$(GRADE_PARTITION)/repair/route.odb: $(GRADE_PARTITION)/repair.stamp
	$(call eco_stage,$(GRADE_PARTITION_ENV) RESULTS=$(GRADE_PARTITION)/repair KIT_BANNED=$(KIT_BANNED) \
		FROZEN_DB=$(GRADE_PARTITION)/route.odb ECO_TOP_LAYER=M5 SLEW_MARGIN=$(R11_PARTITION_SLEW_MARGIN) \
		COUPLING_FACTORS="$(GRADE_COUPLING)" REPAIR_SETUP_MARGIN=$(GRADE_REPAIR_SETUP_MARGIN))

# A second pass of the same stage on the first one's routed database: the wires that the first pass routes
# again can run worse than its estimate (the pre-select read -59.6 ps under the bound after a repair to
# +10.4 ps), and the second pass repairs them on their extraction
$(GRADE_PARTITION)/repair2.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/repair/route.odb constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl tools/hold_repair.tcl tools/repair_effort.tcl
$(GRADE_PARTITION)/repair2.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)" $(R11_PARTITION_SLEW_MARGIN) \
	"$(GRADE_COUPLING)" $(GRADE_REPAIR_SETUP_MARGIN)
$(GRADE_PARTITION)/repair2.stamp: $(GRADE_PARTITION)/repair/route.odb
$(GRADE_PARTITION)/repair2/route.odb: $(GRADE_PARTITION)/repair2.stamp
	$(call eco_stage,$(GRADE_PARTITION_ENV) RESULTS=$(GRADE_PARTITION)/repair2 KIT_BANNED=$(KIT_BANNED) \
		FROZEN_DB=$(GRADE_PARTITION)/repair/route.odb ECO_TOP_LAYER=M5 SLEW_MARGIN=$(R11_PARTITION_SLEW_MARGIN) \
		COUPLING_FACTORS="$(GRADE_COUPLING)" REPAIR_SETUP_MARGIN=$(GRADE_REPAIR_SETUP_MARGIN))

$(GRADE_PARTITION)/final.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/repair2/route.odb constraints/prc_partition.sdc \
	$(GRADE_INPUTS) flow/final.tcl
$(GRADE_PARTITION)/final.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)"
$(GRADE_PARTITION)/final.stamp: $(GRADE_PARTITION)/repair2/route.odb
$(GRADE_PARTITION)/final.odb $(GRADE_PARTITION)/final.def $(GRADE_PARTITION)/final.gds $(GRADE_PARTITION)/final.spef &: \
		$(GRADE_PARTITION)/final.stamp
	$(call layout_stage,final,$(GRADE_PARTITION_ENV) ROUTED_DB=$(GRADE_PARTITION)/repair2/route.odb)
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

$(GRADE_PARTITION)/abstract.stamp: private STAGE_INPUTS = $(GRADE_PARTITION)/final.odb $(GRADE_PARTITION)/final.spef \
	constraints/prc_partition.sdc $(GRADE_INPUTS) $(VIEW_SCRIPTS)
$(GRADE_PARTITION)/abstract.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_DONT_USE)" $(VIEW_TOLERANCE) \
	$(VIEW_TRANSITION_MARGIN) "$(GRADE_VIEW_BOUND)"
$(GRADE_PARTITION)/abstract.stamp: $(GRADE_PARTITION)/final.odb
# The grade's clock-to-output tables carry the crosstalk bound, so that the top's repairs see it on the
# paths out of the partitions: a scan output read -20.3 ps under the bound in flat timing after the top's
# repair had +51.5 ps on nominal views. Late tables are timed at a factor of 2 and early ones at 0 in every
# corner, since early tables at 2 read the top's hold 54 ps better than flat timing. The views' setup and
# hold checks stay nominal, since the bound on the partition's own clock tree made them read up to 14 ps
# better than flat timing.
GRADE_VIEW_BOUND = 2 0
define grade_partition_views
	$(call partition_views,$(GRADE_PARTITION),$(GRADE_PARTITION_ENV))
	$(foreach corner,ss tt ff,mv $(GRADE_PARTITION)/prc_partition_$(corner).lib $(GRADE_PARTITION)/prc_partition_$(corner)_nominal.lib && \
	$(GRADE_PARTITION_ENV) TIMING_VIEW=1 CORNERS=$(corner) COUPLING_BOUND="$(GRADE_VIEW_BOUND)" \
		VIEW_AXES=$(GRADE_PARTITION)/view_axes_$(corner).csv VIEW_POINTS=$(GRADE_PARTITION)/view_points_bound_$(corner).csv \
		$(LAYOUT) -log $(GRADE_PARTITION)/logs/view_points_bound_$(corner).log flow/view_points.tcl > /dev/null && \
	grep -q "^VIEW POINTS DONE" $(GRADE_PARTITION)/logs/view_points_bound_$(corner).log && \
	python3 flow/complete_view.py complete $(GRADE_PARTITION)/prc_partition_$(corner)_written.lib \
		$(GRADE_PARTITION)/view_points_$(corner).csv $(VIEW_TOLERANCE) $(VIEW_TRANSITION_MARGIN) \
		$(GRADE_PARTITION)/prc_partition_$(corner).lib $(GRADE_PARTITION)/view_points_bound_$(corner).csv \
		> $(GRADE_PARTITION)/logs/complete_view_bound_$(corner).log && \
	tail -1 $(GRADE_PARTITION)/logs/complete_view_bound_$(corner).log &&) true
endef
$(GRADE_PARTITION_VIEWS) &: $(GRADE_PARTITION)/abstract.stamp
	$(grade_partition_views)

# Top, on the grade partition's views
$(GRADE_TOP)/floorplan.stamp: private STAGE_INPUTS = $(GRADE_TOP)/synth.v constraints/prc_top.sdc $(GRADE_INPUTS) \
	$(GRADE_PARTITION)/prc_partition.lef flow/top_floorplan.tcl flow/scan_swap.tcl
$(GRADE_TOP)/floorplan.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE) $(GRADE_STRAPS_M8) $(GRADE_STRAPS_M9)"
$(GRADE_TOP)/floorplan.stamp: $(GRADE_TOP)/synth.v $(GRADE_PARTITION_VIEWS)
$(GRADE_TOP)/floorplan.odb: $(GRADE_TOP)/floorplan.stamp
	$(call layout_stage,top_floorplan,$(GRADE_TOP_ENV))

$(GRADE_TOP)/place.stamp: private STAGE_INPUTS = $(GRADE_TOP)/floorplan.odb constraints/prc_top.sdc $(GRADE_INPUTS) \
	$(GRADE_PARTITION_VIEWS) flow/top_place.tcl flow/scan_stitch.tcl
$(GRADE_TOP)/place.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE)"
$(GRADE_TOP)/place.stamp: $(GRADE_TOP)/floorplan.odb
$(GRADE_TOP)/place.odb: $(GRADE_TOP)/place.stamp
	$(call layout_stage,top_place,$(GRADE_TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_place.log

$(GRADE_TOP)/cts.stamp: private STAGE_INPUTS = $(GRADE_TOP)/place.odb constraints/prc_top.sdc $(GRADE_INPUTS) \
	$(GRADE_PARTITION_VIEWS) flow/top_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl
$(GRADE_TOP)/cts.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE) $(R11_TOP_SCAN_NOT_LAST)"
$(GRADE_TOP)/cts.stamp: $(GRADE_TOP)/place.odb
$(GRADE_TOP)/cts.odb: $(GRADE_TOP)/cts.stamp
	$(call layout_stage,top_cts,$(GRADE_TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_cts.log

$(GRADE_TOP)/route.stamp: private STAGE_INPUTS = $(GRADE_TOP)/cts.odb constraints/prc_top.sdc $(GRADE_INPUTS) \
	$(GRADE_PARTITION_VIEWS) flow/top_route.tcl flow/fill_cells.tcl flow/route_violations.tcl tools/hold_repair.tcl
$(GRADE_TOP)/route.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE)"
$(GRADE_TOP)/route.stamp: $(GRADE_TOP)/cts.odb
$(GRADE_TOP)/route.odb: $(GRADE_TOP)/route.stamp
	$(call layout_stage,top_route,$(GRADE_TOP_ENV))
	@grep -E "^(worst slack)|Number of violations" $(@D)/logs/top_route.log | tail -3

$(GRADE_TOP)/repair.stamp: private STAGE_INPUTS = $(GRADE_TOP)/route.odb constraints/prc_top.sdc $(GRADE_INPUTS) \
	$(GRADE_PARTITION_VIEWS) flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl tools/hold_repair.tcl tools/repair_effort.tcl
$(GRADE_TOP)/repair.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE)" $(R11_TOP_HOLD_MARGIN) \
	"$(GRADE_COUPLING)" $(GRADE_TOP_REPAIR_SETUP_MARGIN) $(GRADE_AREA_PER_PERIOD) SETUP_IN_FUNC
$(GRADE_TOP)/repair.stamp: $(GRADE_TOP)/route.odb
$(GRADE_TOP)/repair/route.odb: $(GRADE_TOP)/repair.stamp
	$(call eco_stage,$(GRADE_TOP_ENV) RESULTS=$(GRADE_TOP)/repair KIT_BANNED=$(KIT_BANNED) \
		FROZEN_DB=$(GRADE_TOP)/route.odb ECO_TOP_LAYER=M7 HOLD_MARGIN=$(R11_TOP_HOLD_MARGIN) DESIGN_AFTER_HOLD=1 \
		COUPLING_FACTORS="$(GRADE_COUPLING)" REPAIR_SETUP_MARGIN=$(GRADE_TOP_REPAIR_SETUP_MARGIN) \
		AREA_PER_PERIOD=$(GRADE_AREA_PER_PERIOD) SETUP_IN_FUNC=1)

# A second pass, as in the partition
$(GRADE_TOP)/repair2.stamp: private STAGE_INPUTS = $(GRADE_TOP)/repair/route.odb constraints/prc_top.sdc $(GRADE_INPUTS) \
	$(GRADE_PARTITION_VIEWS) flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl tools/hold_repair.tcl tools/repair_effort.tcl
$(GRADE_TOP)/repair2.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE)" $(R11_TOP_HOLD_MARGIN) \
	"$(GRADE_COUPLING)" $(GRADE_TOP_REPAIR_SETUP_MARGIN) $(GRADE_AREA_PER_PERIOD) SETUP_IN_FUNC
$(GRADE_TOP)/repair2.stamp: $(GRADE_TOP)/repair/route.odb
$(GRADE_TOP)/repair2/route.odb: $(GRADE_TOP)/repair2.stamp
	$(call eco_stage,$(GRADE_TOP_ENV) RESULTS=$(GRADE_TOP)/repair2 KIT_BANNED=$(KIT_BANNED) \
		FROZEN_DB=$(GRADE_TOP)/repair/route.odb ECO_TOP_LAYER=M7 HOLD_MARGIN=$(R11_TOP_HOLD_MARGIN) DESIGN_AFTER_HOLD=1 \
		COUPLING_FACTORS="$(GRADE_COUPLING)" REPAIR_SETUP_MARGIN=$(GRADE_TOP_REPAIR_SETUP_MARGIN) \
		AREA_PER_PERIOD=$(GRADE_AREA_PER_PERIOD) SETUP_IN_FUNC=1)

$(GRADE_TOP)/final.stamp: private STAGE_INPUTS = $(GRADE_TOP)/repair2/route.odb $(GRADE_PARTITION)/final.gds \
	constraints/prc_top.sdc $(GRADE_INPUTS) $(GRADE_PARTITION_VIEWS) flow/final.tcl
$(GRADE_TOP)/final.stamp: private STAGE_SETTINGS = "$(GRADE_SETTINGS) $(GRADE_TOP_DONT_USE)"
$(GRADE_TOP)/final.stamp: $(GRADE_TOP)/repair2/route.odb
$(GRADE_TOP)/final.odb $(GRADE_TOP)/final.def $(GRADE_TOP)/final.gds $(GRADE_TOP)/final.spef &: $(GRADE_TOP)/final.stamp
	$(call layout_stage,final,$(GRADE_TOP_ENV) ROUTED_DB=$(GRADE_TOP)/repair2/route.odb BLOCK_GDS=$(GRADE_PARTITION)/final.gds)
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

# The grade top's supply feed points for sign-off
signoff/prc_top_1ghz.bumps.toml: $(GRADE_TOP)/final.def flow/bumps.py
	python3 flow/bumps.py $< $@

# Worst setup path of each class at placement, for the grade's path record
.PHONY: grade-paths
grade-paths:
	$(GRADE_PARTITION_ENV) LEVEL=prc_partition LAYOUT_DB=$(GRADE_PARTITION)/place.odb CORNERS=ss $(LAYOUT) \
		-log $(GRADE_PARTITION)/logs/path_classes.log flow/path_classes.tcl > /dev/null
	@grep -A30 "^path classes" $(GRADE_PARTITION)/logs/path_classes.log | grep -v "^PATHS"
	@grep -q "^PATHS DONE" $(GRADE_PARTITION)/logs/path_classes.log
	if [ -f $(GRADE_TOP)/place.odb ]; then \
		$(GRADE_TOP_ENV) LEVEL=prc_top LAYOUT_DB=$(GRADE_TOP)/place.odb CORNERS=ss $(LAYOUT) \
			-log $(GRADE_TOP)/logs/path_classes.log flow/path_classes.tcl > /dev/null && \
		grep -A30 "^path classes" $(GRADE_TOP)/logs/path_classes.log; \
	fi

# The level checks on the grade's build read its own cell views and core period
ifeq ($(CHECK_GRADE),1)
CHECK_KIT = $(GRADE_KIT)
endif
GRADE_CHECKS = CHECK_GRADE=1 CHECK_PARTITION=$(GRADE_PARTITION) CHECK_TOP=$(GRADE_TOP) \
	IR_PARTITION_REPORT=$(SIGNOFF_OUT)/prc_partition_1ghz/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/prc_top_1ghz/report.json \
	BENCH_DESIGN=designs/prc_top_1ghz.json BENCH_PERIOD=1.0 BENCH_OUT=build/bench-grade
GRADE_LEVEL_CHECKS = scan-shift reset-state check-targets hierarchy-clocks flat-timing boundary-timing boundary-compare \
	crosstalk-timing check-crosstalk-case ir-budget

# Sign-off of the grade: sign-off's whole run on each level (the partition first), then the project's own
# checks on the grade's build
.PHONY: signoff-grade grade-checks
signoff-grade: $(GRADE_PARTITION)/final.odb $(GRADE_PARTITION_VIEWS) $(GRADE_TOP)/final.odb signoff/prc_top_1ghz.bumps.toml \
		$(KIT_BANNED)
	@status=0; \
	for config in prc_partition_1ghz prc_top_1ghz; do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status
grade-checks:
	@status=0; \
	for check in $(GRADE_LEVEL_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(GRADE_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-banned ECO_NETLISTS="$(GRADE_PARTITION)/final.v $(GRADE_TOP)/final.v" || status=1; \
	exit $$status

# The grade's hand-off views, their comparison with flat timing and its case, into build/handoff-1ghz and
# build/handoff-compare-1ghz
HANDOFF_GRADE = HANDOFF_TOP='$$(GRADE_TOP)' HANDOFF_PARTITION='$$(GRADE_PARTITION)' HANDOFF_TOP_ENV='$$(GRADE_TOP_ENV)' \
	HANDOFF_PARTITION_ENV='$$(GRADE_PARTITION_ENV)' HANDOFF_KIT='$$(GRADE_KIT) WIRE_RC=$$(KIT_WIRE_RC) RCX_RULES=$$(KIT_RCX_RULES)' \
	HANDOFF_SIGNOFF_RUNS='prc_partition_1ghz prc_top_1ghz' \
	HANDOFF_NETLISTS='$$(GRADE_PARTITION)/final.v:prc_partition.v $$(GRADE_TOP)/final.v:prc_top.v' \
	HANDOFF=build/handoff-1ghz HANDOFF_COMPARE=build/handoff-compare-1ghz
.PHONY: handoff-1ghz handoff-compare-1ghz check-handoff-case-1ghz check-abstracts-1ghz
handoff-1ghz handoff-compare-1ghz check-handoff-case-1ghz:
	$(MAKE) --no-print-directory $(@:-1ghz=) $(HANDOFF_GRADE)

# Both abstracts of the grade against 1.1's (the top's from handoff-compare): signal pins and obstructions
# equal, supply shape changes listed
check-abstracts-1ghz:
	@status=0; \
	python3 flow/compare_abstract.py --supply-listed $(R11_PARTITION)/prc_partition.lef $(GRADE_PARTITION)/prc_partition.lef \
		|| status=1; \
	python3 flow/compare_abstract.py --supply-listed $(HANDOFF_COMPARE)/prc_top.lef build/handoff-1ghz/prc_top.lef || status=1; \
	exit $$status

# The listing comparison is seen to fail on a partition abstract whose wr_valid pin is one track higher
.PHONY: check-abstract-case-1ghz
check-abstract-case-1ghz:
	mkdir -p $(ABSTRACT_CASES)
	python3 tests/cases/moved_pin.py $(GRADE_PARTITION)/prc_partition.lef $(ABSTRACT_CASES)/moved_pin_1ghz.lef wr_valid 0.048
	$(call expect_case_fault,python3 flow/compare_abstract.py --supply-listed $(R11_PARTITION)/prc_partition.lef \
		$(ABSTRACT_CASES)/moved_pin_1ghz.lef,moved_pin_1ghz,ABSTRACT FAIL: prc_partition$(COMMA) 1 difference: pin wr_valid port 1 shape M4,$(ABSTRACT_CASES))

# Standard-cell power of each grade level by class against the 850 MHz grade's, as energy per core cycle,
# from the grade's sign-off runs and power runs of 1.1 of their own; classes over 10% are listed for their
# causes
.PHONY: energy-1ghz check-energy-case
R11_POWER = build/signoff-power
energy-1ghz: $(R11_TOP)/final.odb $(R11_PARTITION_VIEWS)
	@mkdir -p $(POWER_CLASSES)
	@status=0; \
	for config in prc_partition_r11 prc_top_r11; do \
		signoff run signoff/$$config.toml --only power -j $(SIGNOFF_JOBS) --out $(R11_POWER)/$$config > /dev/null || status=1; \
	done; \
	for level in prc_partition prc_top; do \
		python3 flow/power_classes.py $${level}_1ghz $(SIGNOFF_OUT)/$${level}_1ghz/power/instances.tsv \
			--classes $(POWER_CLASSES)/$${level}_1ghz.csv > $(POWER_CLASSES)/$${level}_1ghz.log 2>&1 || status=1; \
		python3 flow/power_classes.py $${level}_r11 $(R11_POWER)/$${level}_r11/power/instances.tsv \
			--classes $(POWER_CLASSES)/$${level}_r11.csv > $(POWER_CLASSES)/$${level}_r11.log 2>&1 || status=1; \
		python3 flow/energy_per_cycle.py 10 $(POWER_CLASSES)/$${level}_r11.log:1.176 \
			$(POWER_CLASSES)/$${level}_1ghz.log:1.0 || status=1; \
	done; \
	exit $$status

# The comparison is seen to fail on a class table with a line it cannot read
check-energy-case:
	$(call expect_case_fault,python3 flow/energy_per_cycle.py 10 tests/cases/power_classes_torn.log:1.176 \
		tests/cases/power_classes_torn.log:1.0,energy_torn,ENERGY FAIL: tests/cases/power_classes_torn.log: unparsed line,$(POWER_CLASSES)/cases)

# Pictures of both routed grade levels, copied into doc/images
.PHONY: grade-pictures
grade-pictures: $(GRADE_PARTITION)/final.odb $(GRADE_TOP)/final.odb
	QT_QPA_PLATFORM=offscreen CELL_LEF="$(GRADE_CELL_LEF)" LAYOUT_DEF=$(GRADE_PARTITION)/final.def \
	LAYOUT_IMAGE=$(GRADE_PARTITION)/final.png $(LAYOUT_VIEW) flow/picture.tcl > $(GRADE_PARTITION)/logs/final_picture.log
	QT_QPA_PLATFORM=offscreen CELL_LEF="$(GRADE_CELL_LEF)" LAYOUT_DEF=$(GRADE_TOP)/final.def LAYOUT_IMAGE=$(GRADE_TOP)/final.png \
	BLOCK_LEFS=$(GRADE_PARTITION)/prc_partition.lef $(LAYOUT_VIEW) flow/picture.tcl > $(GRADE_TOP)/logs/final_picture.log
	convert $(GRADE_PARTITION)/final.png -resize 800x800 doc/images/partition_1ghz.png
	convert $(GRADE_TOP)/final.png -resize 1000x1000 doc/images/top_1ghz.png

# Release 1.1: both levels laid out again from the netlists of the 1.0 flow's synthesis on the updated kit,
# from the floorplan on, with the same outlines, pins, macros and supply layers as release 1.0. Release 1.3
# lays the top out from the netlist of its changed RTL (README, section "RTL freeze"). The stage scripts are those
# of the frozen build; the settings below are where the two builds differ.

R11 = build/r11
R11_PARTITION = $(R11)/prc_partition
R11_TOP = $(R11)/prc_top
R11_PARTITION_VIEWS = $(R11_PARTITION)/prc_partition.lef $(R11_PARTITION)/prc_partition_ss.lib \
	$(R11_PARTITION)/prc_partition_tt.lib $(R11_PARTITION)/prc_partition_ff.lib $(R11_PARTITION)/prc_partition_ss.latency
R11_HOOKS = tools/layout_hooks_r11.tcl

# Updated kit, the 1.1 hooks, and the setup margin that no later RC update needs any more
R11_SETUP_MARGIN = 10
R11_HOLD_AT_CTS = 0
R11_PLACER_REPAIR = 0
R11_PLACE_SETUP_REPAIR =
# Clock trees below the root of BUFx4f and BUFx6f: at the top their internal power is 0.39 mW below the
# BUFx8 and BUFx12f tree's (trial r11x, runs/r11-2)
R11_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L,BUFx6f_ASAP7_75t_L
R11_SETTINGS = WIRE_RC=$(KIT_WIRE_RC) RCX_RULES=$(KIT_RCX_RULES) LAYOUT_HOOKS=$(R11_HOOKS) \
	SETUP_MARGIN=$(R11_SETUP_MARGIN) HOLD_AT_CTS=$(R11_HOLD_AT_CTS) PLACER_REPAIR=$(R11_PLACER_REPAIR) \
	PLACE_SETUP_REPAIR="$(R11_PLACE_SETUP_REPAIR)" CLOCK_BUFFERS=$(R11_CLOCK_BUFFERS)
R11_INPUTS = $(KIT_VIEWS) $(ECO_KIT_VIEWS) $(R11_HOOKS) $(LAYOUT_HOOKS) flow/platform.tcl flow/read_constraints.tcl

R11_PARTITION_ENV = RESULTS=$(R11_PARTITION) SDC=constraints/prc_partition.sdc $(R11_SETTINGS)
# The top's hold repair takes delay cells of one stage or more: with the two smallest, most of its paths
# took two or three cells in a row (runs/recovery-1)
R11_TOP_DONT_USE = $(DONT_USE) HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
# No chain of the top ends on the middle stage of a three-stage synchronizer: with the 1.1 tree the hclk
# chain ended on u_status_toggle_sync.stage[1], which sign-off's crossings check fails
R11_TOP_SCAN_NOT_LAST = *_sync.stage?1?*
# The top's hold repairs pad no end that already meets their margin (runs/r11-4)
R11_TOP_HOLD_MISSED_ONLY = 1
R11_TOP_ENV = RESULTS=$(R11_TOP) SDC=constraints/prc_top.sdc $(R11_SETTINGS) DONT_USE="$(R11_TOP_DONT_USE)" SCAN_NOT_LAST=$(R11_TOP_SCAN_NOT_LAST) \
	HOLD_MISSED_ONLY=$(R11_TOP_HOLD_MISSED_ONLY) BLOCK_LEFS=$(R11_PARTITION)/prc_partition.lef \
	BLOCK_LATENCY=$(R11_PARTITION)/prc_partition_ss.latency \
	BLOCK_LIBS_SS=$(R11_PARTITION)/prc_partition_ss.lib BLOCK_LIBS_TT=$(R11_PARTITION)/prc_partition_tt.lib \
	BLOCK_LIBS_FF=$(R11_PARTITION)/prc_partition_ff.lib

.PHONY: r11 r11-partition r11-place r11-top-place
r11: $(R11_TOP)/final.odb
r11-partition: $(R11_PARTITION)/final.odb $(R11_PARTITION_VIEWS)
r11-place: $(R11_PARTITION)/place.odb
r11-top-place: $(R11_TOP)/place.odb

# The netlists of the 1.0 flow's synthesis, which is not run again here
$(R11_PARTITION)/synth.v: $(PARTITION)/synth.v
	mkdir -p $(@D)/logs
	cp $< $@
$(R11_TOP)/synth.v: $(TOP)/synth.v
	mkdir -p $(@D)/logs
	cp $< $@

# The updated kit is derived before the first stage of either level, which reads it
$(R11_PARTITION)/floorplan.stamp $(R11_TOP)/floorplan.stamp: $(ECO_KIT_VIEWS)

# Partition
$(R11_PARTITION)/floorplan.stamp: private STAGE_INPUTS = $(R11_PARTITION)/synth.v constraints/prc_partition.sdc $(R11_INPUTS) \
	flow/partition_floorplan.tcl flow/scan_swap.tcl
$(R11_PARTITION)/floorplan.stamp: $(R11_PARTITION)/synth.v
$(R11_PARTITION)/floorplan.odb: $(R11_PARTITION)/floorplan.stamp
	$(call layout_stage,partition_floorplan,$(R11_PARTITION_ENV))

$(R11_PARTITION)/place.stamp: private STAGE_INPUTS = $(R11_PARTITION)/floorplan.odb constraints/prc_partition.sdc $(R11_INPUTS) \
	flow/partition_place.tcl flow/scan_stitch.tcl
$(R11_PARTITION)/place.stamp: private STAGE_SETTINGS = "$(R11_SETTINGS)"
$(R11_PARTITION)/place.stamp: $(R11_PARTITION)/floorplan.odb
$(R11_PARTITION)/place.odb: $(R11_PARTITION)/place.stamp
	$(call layout_stage,partition_place,$(R11_PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_place.log

$(R11_PARTITION)/cts.stamp: private STAGE_INPUTS = $(R11_PARTITION)/place.odb constraints/prc_partition.sdc $(R11_INPUTS) \
	flow/partition_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl
$(R11_PARTITION)/cts.stamp: private STAGE_SETTINGS = "$(R11_SETTINGS)"
$(R11_PARTITION)/cts.stamp: $(R11_PARTITION)/place.odb
$(R11_PARTITION)/cts.odb: $(R11_PARTITION)/cts.stamp
	$(call layout_stage,partition_cts,$(R11_PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/partition_cts.log

$(R11_PARTITION)/route.stamp: private STAGE_INPUTS = $(R11_PARTITION)/cts.odb constraints/prc_partition.sdc $(R11_INPUTS) \
	flow/partition_route.tcl flow/fill_cells.tcl flow/route_violations.tcl tools/hold_repair.tcl
$(R11_PARTITION)/route.stamp: private STAGE_SETTINGS = "$(R11_SETTINGS)"
$(R11_PARTITION)/route.stamp: $(R11_PARTITION)/cts.odb
$(R11_PARTITION)/route.odb: $(R11_PARTITION)/route.stamp
	$(call layout_stage,partition_route,$(R11_PARTITION_ENV))
	@grep -E "^(worst slack)|Number of violations" $(@D)/logs/partition_route.log | tail -3

# The last limit violations that the extracted wires show are repaired by the ECO stage on the routed
# database, which changes nothing where there are none
# In the partition it keeps 5% below the slew limit: with the 1.1 tree a hold buffer's output read 323.4 ps
# at sign-off against 320 ps, which the stage's own extraction had below the limit
R11_PARTITION_SLEW_MARGIN = 5
$(R11_PARTITION)/repair.stamp: private STAGE_INPUTS = $(R11_PARTITION)/route.odb constraints/prc_partition.sdc $(R11_INPUTS) \
	flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl tools/hold_repair.tcl tools/repair_effort.tcl
$(R11_PARTITION)/repair.stamp: private STAGE_SETTINGS = $(R11_PARTITION_SLEW_MARGIN)
$(R11_PARTITION)/repair.stamp: $(R11_PARTITION)/route.odb
$(R11_PARTITION)/repair/route.odb: $(R11_PARTITION)/repair.stamp
	$(call eco_stage,$(R11_PARTITION_ENV) RESULTS=$(R11_PARTITION)/repair KIT_BANNED=$(KIT_BANNED) \
		FROZEN_DB=$(R11_PARTITION)/route.odb ECO_TOP_LAYER=M5 SLEW_MARGIN=$(R11_PARTITION_SLEW_MARGIN))

$(R11_PARTITION)/final.stamp: private STAGE_INPUTS = $(R11_PARTITION)/repair/route.odb constraints/prc_partition.sdc \
	$(R11_INPUTS) $(CELL_GDS) flow/final.tcl
$(R11_PARTITION)/final.stamp: $(R11_PARTITION)/repair/route.odb
$(R11_PARTITION)/final.odb $(R11_PARTITION)/final.def $(R11_PARTITION)/final.gds $(R11_PARTITION)/final.spef &: \
		$(R11_PARTITION)/final.stamp
	$(call layout_stage,final,$(R11_PARTITION_ENV) ROUTED_DB=$(R11_PARTITION)/repair/route.odb)
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

# The views of each corner, their clock-to-output tables completed on the full axes (flow/complete_view.py)
VIEW_TOLERANCE = 0.05
VIEW_TRANSITION_MARGIN = 0.10
VIEW_SCRIPTS = flow/partition_abstract.tcl flow/view_points.tcl flow/complete_view.py
define partition_views
	$(foreach corner,ss tt ff,$(2) TIMING_VIEW=1 CORNERS=$(corner) $(LAYOUT) \
		-log $(1)/logs/abstract_$(corner).log flow/partition_abstract.tcl > /dev/null && \
	mv $(1)/prc_partition_$(corner).lib $(1)/prc_partition_$(corner)_written.lib && \
	python3 flow/complete_view.py axes $(1)/prc_partition_$(corner)_written.lib $(1)/view_axes_$(corner).csv && \
	$(2) TIMING_VIEW=1 CORNERS=$(corner) VIEW_AXES=$(1)/view_axes_$(corner).csv VIEW_POINTS=$(1)/view_points_$(corner).csv \
		$(LAYOUT) -log $(1)/logs/view_points_$(corner).log flow/view_points.tcl > /dev/null && \
	grep -q "^VIEW POINTS DONE" $(1)/logs/view_points_$(corner).log && \
	python3 flow/complete_view.py complete $(1)/prc_partition_$(corner)_written.lib $(1)/view_points_$(corner).csv \
		$(VIEW_TOLERANCE) $(VIEW_TRANSITION_MARGIN) $(1)/prc_partition_$(corner).lib > $(1)/logs/complete_view_$(corner).log && \
	tail -1 $(1)/logs/complete_view_$(corner).log &&) true
endef

$(R11_PARTITION)/abstract.stamp: private STAGE_INPUTS = $(R11_PARTITION)/final.odb $(R11_PARTITION)/final.spef \
	constraints/prc_partition.sdc $(R11_INPUTS) $(VIEW_SCRIPTS)
$(R11_PARTITION)/abstract.stamp: private STAGE_SETTINGS = $(VIEW_TOLERANCE) $(VIEW_TRANSITION_MARGIN)
$(R11_PARTITION)/abstract.stamp: $(R11_PARTITION)/final.odb
$(R11_PARTITION_VIEWS) &: $(R11_PARTITION)/abstract.stamp
	$(call partition_views,$(R11_PARTITION),$(R11_PARTITION_ENV))

# Top, on the partition's 1.1 views
$(R11_TOP)/floorplan.stamp: private STAGE_INPUTS = $(R11_TOP)/synth.v constraints/prc_top.sdc $(R11_INPUTS) \
	$(R11_PARTITION)/prc_partition.lef flow/top_floorplan.tcl flow/scan_swap.tcl
$(R11_TOP)/floorplan.stamp: $(R11_TOP)/synth.v $(R11_PARTITION_VIEWS)
$(R11_TOP)/floorplan.odb: $(R11_TOP)/floorplan.stamp
	$(call layout_stage,top_floorplan,$(R11_TOP_ENV))

$(R11_TOP)/place.stamp: private STAGE_INPUTS = $(R11_TOP)/floorplan.odb constraints/prc_top.sdc $(R11_INPUTS) \
	$(R11_PARTITION_VIEWS) flow/top_place.tcl flow/scan_stitch.tcl
$(R11_TOP)/place.stamp: private STAGE_SETTINGS = "$(R11_SETTINGS) $(R11_TOP_DONT_USE)"
$(R11_TOP)/place.stamp: $(R11_TOP)/floorplan.odb
$(R11_TOP)/place.odb: $(R11_TOP)/place.stamp
	$(call layout_stage,top_place,$(R11_TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_place.log

$(R11_TOP)/cts.stamp: private STAGE_INPUTS = $(R11_TOP)/place.odb constraints/prc_top.sdc $(R11_INPUTS) \
	$(R11_PARTITION_VIEWS) flow/top_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl
$(R11_TOP)/cts.stamp: private STAGE_SETTINGS = "$(R11_SETTINGS) $(R11_TOP_DONT_USE) $(R11_TOP_SCAN_NOT_LAST)"
$(R11_TOP)/cts.stamp: $(R11_TOP)/place.odb
$(R11_TOP)/cts.odb: $(R11_TOP)/cts.stamp
	$(call layout_stage,top_cts,$(R11_TOP_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/top_cts.log

$(R11_TOP)/route.stamp: private STAGE_INPUTS = $(R11_TOP)/cts.odb constraints/prc_top.sdc $(R11_INPUTS) \
	$(R11_PARTITION_VIEWS) flow/top_route.tcl flow/fill_cells.tcl flow/route_violations.tcl tools/hold_repair.tcl
$(R11_TOP)/route.stamp: private STAGE_SETTINGS = "$(R11_SETTINGS) $(R11_TOP_DONT_USE) $(R11_TOP_HOLD_MISSED_ONLY)"
$(R11_TOP)/route.stamp: $(R11_TOP)/cts.odb
$(R11_TOP)/route.odb: $(R11_TOP)/route.stamp
	$(call layout_stage,top_route,$(R11_TOP_ENV))
	@grep -E "^(worst slack)|Number of violations" $(@D)/logs/top_route.log | tail -3

# Hold at FF on the extracted wires is kept at 10 ps: with the padding gone, sign-off read the top's worst
# hold end 1.7 ps below this stage's own extraction (6.2 against 7.9 ps, trial r11z in runs/r11-4), and
# 1.0 held +7.3 ps
R11_TOP_HOLD_MARGIN = 10
$(R11_TOP)/repair.stamp: private STAGE_SETTINGS = "$(R11_TOP_DONT_USE)" $(R11_TOP_HOLD_MARGIN) $(R11_TOP_HOLD_MISSED_ONLY)
$(R11_TOP)/repair.stamp: private STAGE_INPUTS = $(R11_TOP)/route.odb constraints/prc_top.sdc $(R11_INPUTS) \
	$(R11_PARTITION_VIEWS) flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl tools/hold_repair.tcl tools/repair_effort.tcl
$(R11_TOP)/repair.stamp: $(R11_TOP)/route.odb
$(R11_TOP)/repair/route.odb: $(R11_TOP)/repair.stamp
	$(call eco_stage,$(R11_TOP_ENV) RESULTS=$(R11_TOP)/repair KIT_BANNED=$(KIT_BANNED) \
		FROZEN_DB=$(R11_TOP)/route.odb ECO_TOP_LAYER=M7 HOLD_MARGIN=$(R11_TOP_HOLD_MARGIN) DESIGN_AFTER_HOLD=1)

$(R11_TOP)/final.stamp: private STAGE_INPUTS = $(R11_TOP)/repair/route.odb $(R11_PARTITION)/final.gds constraints/prc_top.sdc \
	$(R11_INPUTS) $(R11_PARTITION_VIEWS) $(CELL_GDS) flow/final.tcl
$(R11_TOP)/final.stamp: $(R11_TOP)/repair/route.odb
$(R11_TOP)/final.odb $(R11_TOP)/final.def $(R11_TOP)/final.gds $(R11_TOP)/final.spef &: $(R11_TOP)/final.stamp
	$(call layout_stage,final,$(R11_TOP_ENV) ROUTED_DB=$(R11_TOP)/repair/route.odb BLOCK_GDS=$(R11_PARTITION)/final.gds)
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

# Power of the 1.0 ECO build at the updated kit on sign-off's workload, the base of the 1.1 power targets
.PHONY: baseline-power
baseline-power: $(ECO_TOP)/final.odb $(ECO_PARTITION_VIEWS)
	@status=0; \
	for config in prc_partition_eco prc_top_eco; do \
		signoff run signoff/$$config.toml --only power -j $(SIGNOFF_JOBS) --out build/baseline/$$config || status=1; \
	done; \
	exit $$status

# Pictures of both routed 1.1 levels, copied into doc/images
.PHONY: r11-pictures
r11-pictures: $(R11_PARTITION)/final.odb $(R11_TOP)/final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(R11_PARTITION)/final.def LAYOUT_IMAGE=$(R11_PARTITION)/final.png \
	$(LAYOUT_VIEW) flow/picture.tcl > $(R11_PARTITION)/logs/final_picture.log
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(R11_TOP)/final.def LAYOUT_IMAGE=$(R11_TOP)/final.png BLOCK_LEFS=$(R11_PARTITION)/prc_partition.lef \
	$(LAYOUT_VIEW) flow/picture.tcl > $(R11_TOP)/logs/final_picture.log
	convert $(R11_PARTITION)/final.png -resize 800x800 doc/images/partition_r11.png
	convert $(R11_TOP)/final.png -resize 1000x1000 doc/images/top_r11.png

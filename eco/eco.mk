# The ECO at the updated kit: a stage on the frozen routed database of the partition, then of the top, each
# followed by the final stage of the frozen flow with the updated RC and extraction rules

ECO = build/eco
ECO_PARTITION = $(ECO)/prc_partition
ECO_TOP = $(ECO)/prc_top
ECO_PARTITION_VIEWS = $(ECO_PARTITION)/prc_partition.lef $(ECO_PARTITION)/prc_partition_ss.lib \
	$(ECO_PARTITION)/prc_partition_tt.lib $(ECO_PARTITION)/prc_partition_ff.lib $(ECO_PARTITION)/prc_partition_ss.latency
ECO_KIT = KIT_BANNED=$(KIT_BANNED) WIRE_RC=$(KIT_WIRE_RC) RCX_RULES=$(KIT_RCX_RULES)
ECO_KIT_VIEWS = $(KIT_WIRE_RC) $(KIT_RCX_RULES) $(KIT_BANNED)

ECO_PARTITION_ENV = RESULTS=$(ECO_PARTITION) SDC=constraints/prc_partition.sdc $(ECO_KIT)
ECO_TOP_ENV = RESULTS=$(ECO_TOP) SDC=constraints/prc_top.sdc $(ECO_KIT) BLOCK_LEFS=$(ECO_PARTITION)/prc_partition.lef \
	BLOCK_LATENCY=$(ECO_PARTITION)/prc_partition_ss.latency \
	BLOCK_LIBS_SS=$(ECO_PARTITION)/prc_partition_ss.lib BLOCK_LIBS_TT=$(ECO_PARTITION)/prc_partition_tt.lib \
	BLOCK_LIBS_FF=$(ECO_PARTITION)/prc_partition_ff.lib

# The ECO stage: eco/eco.tcl on a level's frozen database. Where no cell changes, the database is a copy of
# the frozen one with its date, so the target is touched, or every later call would run the stage again.
define eco_stage
	mkdir -p $(@D)/logs
	$(1) $(LAYOUT) -log $(@D)/logs/eco.log eco/eco.tcl > /dev/null 2>&1 || (tail -20 $(@D)/logs/eco.log; exit 1)
	@grep -E "^(banned|frozen at|repaired|changes|nets routed|no cell)" $(@D)/logs/eco.log
	@touch $@
endef

.PHONY: eco eco-partition eco-top eco-checks check-kept-case
eco: $(ECO_TOP)/final.odb
eco-partition: $(ECO_PARTITION)/final.odb $(ECO_PARTITION_VIEWS)
eco-top: $(ECO_TOP)/final.odb

# Partition: the ECO stage on the frozen database, the final stage and the views for the top's ECO
$(ECO_PARTITION)/eco.stamp: $(PARTITION)/final.odb $(ECO_KIT_VIEWS)
$(ECO_PARTITION)/eco.stamp: private STAGE_INPUTS = $(PARTITION)/final.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	$(ECO_KIT_VIEWS) flow/platform.tcl flow/read_constraints.tcl flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl \
	tools/hold_repair.tcl tools/repair_effort.tcl
$(ECO_PARTITION)/route.odb: $(ECO_PARTITION)/eco.stamp
	$(call eco_stage,$(ECO_PARTITION_ENV) FROZEN_DB=$(PARTITION)/final.odb ECO_TOP_LAYER=M5)

$(ECO_PARTITION)/final.stamp: $(ECO_PARTITION)/route.odb
$(ECO_PARTITION)/final.stamp: private STAGE_INPUTS = $(ECO_PARTITION)/route.odb constraints/prc_partition.sdc $(KIT_VIEWS) \
	$(ECO_KIT_VIEWS) $(CELL_GDS) flow/platform.tcl flow/read_constraints.tcl flow/final.tcl $(LAYOUT_HOOKS)
$(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/final.spef &: \
		$(ECO_PARTITION)/final.stamp
	$(call layout_stage,final,$(ECO_PARTITION_ENV))
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

$(ECO_PARTITION)/abstract.stamp: $(ECO_PARTITION)/final.odb
$(ECO_PARTITION)/abstract.stamp: private STAGE_INPUTS = $(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.spef \
	constraints/prc_partition.sdc $(KIT_VIEWS) $(ECO_KIT_VIEWS) flow/platform.tcl flow/read_constraints.tcl \
	flow/partition_abstract.tcl
$(ECO_PARTITION_VIEWS) &: $(ECO_PARTITION)/abstract.stamp
	$(foreach corner,ss tt ff,$(ECO_PARTITION_ENV) TIMING_VIEW=1 CORNERS=$(corner) $(LAYOUT) \
		-log $(ECO_PARTITION)/logs/abstract_$(corner).log flow/partition_abstract.tcl > /dev/null &&) true

# Top: the ECO stage on the frozen database with the partition's ECO views, and the final stage
$(ECO_TOP)/eco.stamp: $(TOP)/final.odb $(ECO_PARTITION_VIEWS)
$(ECO_TOP)/eco.stamp: private STAGE_INPUTS = $(TOP)/final.odb constraints/prc_top.sdc $(KIT_VIEWS) $(ECO_KIT_VIEWS) \
	$(ECO_PARTITION_VIEWS) flow/platform.tcl flow/read_constraints.tcl flow/route_violations.tcl eco/eco.tcl flow/fill_cells.tcl \
	tools/hold_repair.tcl tools/repair_effort.tcl
$(ECO_TOP)/route.odb: $(ECO_TOP)/eco.stamp
	$(call eco_stage,$(ECO_TOP_ENV) FROZEN_DB=$(TOP)/final.odb ECO_TOP_LAYER=M7)

$(ECO_TOP)/final.stamp: $(ECO_TOP)/route.odb
$(ECO_TOP)/final.stamp: private STAGE_INPUTS = $(ECO_TOP)/route.odb $(ECO_PARTITION)/final.gds constraints/prc_top.sdc \
	$(KIT_VIEWS) $(ECO_KIT_VIEWS) $(ECO_PARTITION_VIEWS) $(CELL_GDS) flow/platform.tcl flow/read_constraints.tcl \
	flow/final.tcl $(LAYOUT_HOOKS)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.spef &: $(ECO_TOP)/final.stamp
	$(call layout_stage,final,$(ECO_TOP_ENV) BLOCK_GDS=$(ECO_PARTITION)/final.gds)
	@grep -E "^(worst slack|tns)" $(@D)/logs/final.log

# The project's own checks on the ECO build: the partition's layout kept as it was frozen (its ECO changes no
# cell, and sign-off's frozen check refuses a layout equal to its start), no banned instance, the change count against the frozen build,
# and every level check of the frozen build at the updated RC, on the ECO's netlists and parasitics
ECO_LEVEL_CHECKS = scan-shift reset-state check-targets hierarchy-clocks flat-timing boundary-timing boundary-compare \
	ir-budget
eco-checks: $(ECO_TOP)/final.odb
	@status=0; \
	python3 eco/check_kept.py $(PARTITION)/final.def $(ECO_PARTITION)/final.def || status=1; \
	$(MAKE) --no-print-directory check-banned ECO_NETLISTS="$(ECO_PARTITION)/final.v $(ECO_TOP)/final.v" || status=1; \
	$(MAKE) --no-print-directory check-changes || status=1; \
	for check in $(ECO_LEVEL_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_PARTITION=$(ECO_PARTITION) CHECK_TOP=$(ECO_TOP) \
			IR_PARTITION_REPORT=$(SIGNOFF_OUT)/prc_partition_eco/report.json \
			IR_TOP_REPORT=$(SIGNOFF_OUT)/prc_top_eco/report.json || status=1; \
	done; \
	exit $$status

# The layout comparison is seen to fail on the top, whose ECO changed cells
check-kept-case: $(ECO_TOP)/final.odb
	mkdir -p $(ECO_CHECKS)/cases
	$(call expect_eco_fault,python3 eco/check_kept.py $(TOP)/final.def $(ECO_TOP)/final.def,changed_top,KEPT FAIL: $(ECO_TOP)/final.def differs)

# What chip integration receives from a routed build at the updated kit: GDS, abstracts and timing models of
# both levels, netlists, parasitics and constraints of each mode, and sign-off's timing and IR reports. The
# reports come from the build's own sign-off runs, which must have passed first. The targets below write
# release 1.1; handoff-1.0, handoff-compare-1.0 and check-handoff-case-1.0 write release 1.0 from the ECO
# build, with the frozen netlists beside the ECO's.

# Source build, its sign-off runs and the output folders. r11.mk is read after this file, and make expands
# prerequisites as it reads them, so the 1.1 paths are spelled out here.
HANDOFF_TOP = build/r11/prc_top
HANDOFF_PARTITION = build/r11/prc_partition
HANDOFF_TOP_ENV = $(R11_TOP_ENV)
HANDOFF_PARTITION_ENV = $(R11_PARTITION_ENV)
HANDOFF_KIT = WIRE_RC=$(KIT_WIRE_RC) RCX_RULES=$(KIT_RCX_RULES)
HANDOFF_SIGNOFF_RUNS = prc_partition_r11 prc_top_r11
HANDOFF_NETLISTS = $(HANDOFF_PARTITION)/final.v:prc_partition.v $(HANDOFF_TOP)/final.v:prc_top.v
HANDOFF = build/handoff-r11
HANDOFF_COMPARE = build/handoff-compare-r11

# Release 1.0 from the ECO build
HANDOFF_R10 = HANDOFF_TOP='$$(ECO_TOP)' HANDOFF_PARTITION='$$(ECO_PARTITION)' HANDOFF_TOP_ENV='$$(ECO_TOP_ENV)' \
	HANDOFF_PARTITION_ENV='$$(ECO_PARTITION_ENV)' HANDOFF_KIT='$$(ECO_KIT)' \
	HANDOFF_SIGNOFF_RUNS='prc_partition_eco prc_top_eco' \
	HANDOFF_NETLISTS='$$(PARTITION)/final.v:prc_partition_frozen.v $$(ECO_PARTITION)/final.v:prc_partition_eco.v \
	$$(TOP)/final.v:prc_top_frozen.v $$(ECO_TOP)/final.v:prc_top_eco.v' \
	HANDOFF=build/handoff HANDOFF_COMPARE=build/handoff-compare

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_PARTITION_VIEWS = $(HANDOFF_PARTITION)/prc_partition.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/prc_partition_$(corner).lib)
TOP_MODEL_ENV = $(HANDOFF_TOP_ENV) TIMING_VIEW=1

# The top's model of a mode and corner. Func keeps the names of release 1.0.
top_model = $(if $(filter func,$(1)),prc_top_$(2).lib,prc_top_$(1)_$(2).lib)

# The top's timing models, each mode and corner in a session of its own, with the arcs that a latency-free
# bound reaches raised as the log shows: the views' folder, the corners and the logs' folder
define top_models
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(2),($(TOP_MODEL_ENV) SIGNOFF_MODE=$(mode) CORNERS=$(corner) \
		VIEWS_OUT=$(1) $(LAYOUT) -log $(3)/views_$(mode)_$(corner).log flow/top_views.tcl > /dev/null \
		|| (tail -5 $(3)/views_$(mode)_$(corner).log; exit 1)) &&)) true
	@grep "^bound \|^latency of" $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(2),$(3)/views_$(mode)_$(corner).log))
endef

.PHONY: handoff handoff-compare check-handoff-case handoff-1.0 handoff-compare-1.0 check-handoff-case-1.0
handoff: $(HANDOFF_TOP)/final.odb $(HANDOFF_PARTITION_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/netlists $(HANDOFF)/parasitics $(HANDOFF)/constraints $(HANDOFF)/reports $(HANDOFF_TOP)/logs

	# Layouts and abstracts
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/prc_top.gds
	cp $(HANDOFF_PARTITION)/final.gds $(HANDOFF)/prc_partition.gds
	cp $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/

	# The top's timing model for each mode and corner, one session each, and its abstract
	$(call top_models,$(HANDOFF),$(HANDOFF_CORNERS),$(HANDOFF_TOP)/logs)

	# Netlists
	$(foreach netlist,$(HANDOFF_NETLISTS),cp $(subst :, $(HANDOFF)/netlists/,$(netlist)) &&) true

	# Parasitics at the updated RC. The kit has one set of extraction rules, so each corner gets the same.
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP)/final.spef $(HANDOFF)/parasitics/prc_top_$(corner).spef &&) true
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_PARTITION)/final.spef $(HANDOFF)/parasitics/prc_partition_$(corner).spef &&) true

	# Constraints of each mode as read on the final layouts
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_ENV) SIGNOFF_MODE=$(mode) CORNERS=ss \
		SDC_OUT=$(HANDOFF)/constraints/prc_top_$(mode).sdc \
		$(LAYOUT) -log $(HANDOFF_TOP)/logs/sdc_$(mode).log flow/mode_sdc.tcl > /dev/null &&) true
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PARTITION_ENV) SIGNOFF_MODE=$(mode) CORNERS=ss \
		SDC_OUT=$(HANDOFF)/constraints/prc_partition_$(mode).sdc \
		$(LAYOUT) -log $(HANDOFF_PARTITION)/logs/sdc_$(mode).log flow/mode_sdc.tcl > /dev/null &&) true

	# Sign-off's timing and IR reports of the build
	$(foreach level,$(HANDOFF_SIGNOFF_RUNS),test -f $(SIGNOFF_OUT)/$(level)/report.json \
		|| { echo "HANDOFF FAIL: no sign-off run of $(level) in $(SIGNOFF_OUT)"; exit 1; }; \
		mkdir -p $(HANDOFF)/reports/$(level) && cp -r $(SIGNOFF_OUT)/$(level)/timing $(SIGNOFF_OUT)/$(level)/ir \
		$(SIGNOFF_OUT)/$(level)/report.json $(HANDOFF)/reports/$(level)/ &&) true

	@$(foreach file,prc_top.lef $(notdir $(HANDOFF_PARTITION_VIEWS)) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,\
		$(HANDOFF_CORNERS),$(call top_model,$(mode),$(corner)))),test -s $(HANDOFF)/$(file) &&) true \
		|| { echo "HANDOFF FAIL: a timing model or an abstract is missing"; exit 1; }
	@echo "HANDOFF DONE: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# The top's models against flat timing of the build, port by port: setup and hold at each corner in each
# mode, without the port drivers on either side, as the models are written. Each port's slack is taken from
# the clock arrival at the reference register of its budget, which flat timing finds inside the design and
# the model's shell lacks. The timer gives no reconvergence credit between that register and the one that
# captures an input, so inputs agree to the interpolation of the model's tables and get the 0.5 ps of the
# partition's register paths. Flat timing's credit against the launching register only makes outputs read
# worse from the model, and so does the latency that the models add at inputs under a latency-free bound.
# No prerequisites, so that it can read any build.
TOP_PORTS_ENV = $(HANDOFF_KIT) TOP_NETLIST=$(HANDOFF_TOP)/final.v SDC=constraints/prc_top.sdc TIMING_VIEW=1
TOP_FLAT_ENV = PARTITION_NETLIST=$(HANDOFF_PARTITION)/final.v TOP_SPEF=$(HANDOFF_TOP)/final.spef \
	PARTITION_SPEF=$(HANDOFF_PARTITION)/final.spef
TOP_VIEW_TOLERANCE = 0.5

# Port slacks of one session: its inputs, the mode, the corner and the path of its CSV and log without the
# suffix
define top_port_slacks
	$(TOP_PORTS_ENV) $(1) SIGNOFF_MODE=$(2) CORNERS=$(3) PORT_SLACKS=$(4).csv $(LAYOUT) flow/top_views_compare.tcl \
		> $(4).log 2>&1 || (tail -5 $(4).log; exit 1)
	@grep "^reference of" $(4).log
endef
define top_model_slacks
	$(call top_port_slacks,TOP_MODEL=$(1)/$(call top_model,$(2),$(3)) BLOCK_LEFS=$(HANDOFF_COMPARE)/prc_top.lef \
		SHELL_NETLIST=$(4)_shell.v,$(2),$(3),$(4))
endef

# Model and flat port slacks of one mode at one corner
define mode_port_slacks
	$(call top_model_slacks,$(HANDOFF_COMPARE),$(1),$(2),$(HANDOFF_COMPARE)/model_ports_$(1)_$(2))
	$(call top_port_slacks,$(TOP_FLAT_ENV),$(1),$(2),$(HANDOFF_COMPARE)/flat_ports_$(1)_$(2))

endef
HANDOFF_COMPARISONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold,\
	$(corner)_$(mode)_$(check):$(check):$(HANDOFF_COMPARE)/model_ports_$(mode)_$(corner).csv:$(HANDOFF_COMPARE)/flat_ports_$(mode)_$(corner).csv)))

handoff-compare:
	mkdir -p $(HANDOFF_COMPARE)/logs
	$(call top_models,$(HANDOFF_COMPARE),$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/logs)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call mode_port_slacks,$(mode),$(corner))))
	python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) $(HANDOFF_COMPARISONS)

# The comparison is seen to fail on models whose setup and hold checks at one input are 1 ps faster: in func
# at snd_valid, in shift at scan_in[5]. It reads the models and flat slacks that handoff-compare wrote, and
# the faster port must be the only one to fail, so that the case stands on the corrected models.
define expect_handoff_fault
	@if $(1) > $(HANDOFF_COMPARE)/cases/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -qF "$(3)" $(HANDOFF_COMPARE)/cases/$(2).log \
		|| (tail -5 $(HANDOFF_COMPARE)/cases/$(2).log; echo "$(2): no '$(3)'"; exit 1)
	@test $$(grep -c "reads .* better from the model" $(HANDOFF_COMPARE)/cases/$(2).log) -eq 1 \
		|| (tail -5 $(HANDOFF_COMPARE)/cases/$(2).log; echo "$(2): ports other than the faster one fail"; exit 1)
	@echo "$(2): failed as it should, on '$(3)'"
endef
check-handoff-case:
	mkdir -p $(HANDOFF_COMPARE)/cases
	$(foreach corner,ss ff,python3 tests/cases/faster_top_model.py $(HANDOFF_COMPARE)/prc_top_$(corner).lib \
		$(HANDOFF_COMPARE)/cases/prc_top_$(corner).lib snd_valid 1 &&) true
	python3 tests/cases/faster_top_model.py $(HANDOFF_COMPARE)/prc_top_shift_ss.lib \
		$(HANDOFF_COMPARE)/cases/prc_top_shift_ss.lib 'scan_in[5]' 1
	$(call top_model_slacks,$(HANDOFF_COMPARE)/cases,func,ss,$(HANDOFF_COMPARE)/cases/model_ports_func_ss)
	$(call top_model_slacks,$(HANDOFF_COMPARE)/cases,func,ff,$(HANDOFF_COMPARE)/cases/model_ports_func_ff)
	$(call top_model_slacks,$(HANDOFF_COMPARE)/cases,shift,ss,$(HANDOFF_COMPARE)/cases/model_ports_shift_ss)
	$(call expect_handoff_fault,python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) \
		ss_func:setup:$(HANDOFF_COMPARE)/cases/model_ports_func_ss.csv:$(HANDOFF_COMPARE)/flat_ports_func_ss.csv,faster_setup,ss_func: snd_valid reads)
	$(call expect_handoff_fault,python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) \
		ff_func:hold:$(HANDOFF_COMPARE)/cases/model_ports_func_ff.csv:$(HANDOFF_COMPARE)/flat_ports_func_ff.csv,faster_hold,ff_func: snd_valid reads)
	$(call expect_handoff_fault,python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) \
		ss_shift:setup:$(HANDOFF_COMPARE)/cases/model_ports_shift_ss.csv:$(HANDOFF_COMPARE)/flat_ports_shift_ss.csv,faster_shift_setup,ss_shift: scan_in[5] reads)

# Release 1.0's hand-off, its comparison and its case, from the ECO build into build/handoff and
# build/handoff-compare
handoff-1.0 handoff-compare-1.0 check-handoff-case-1.0:
	$(MAKE) --no-print-directory $(@:-1.0=) $(HANDOFF_R10)

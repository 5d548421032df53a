# What chip integration receives, from the ECO build at the updated kit, with the frozen netlists beside
# the ECO's: GDS, abstracts and timing models of both levels, netlists, parasitics and constraints of each
# mode, and sign-off's timing and IR reports. The reports come from the ECO's sign-off runs, which must
# have passed first.

HANDOFF = build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
TOP_MODEL_ENV = $(ECO_TOP_ENV) TIMING_VIEW=1 SIGNOFF_MODE=func

# The top's timing models, each corner in a session of its own, with the arcs that a latency-free bound
# reaches raised as the log shows: the views' folder, the corners and the logs' folder
define top_models
	$(foreach corner,$(2),($(TOP_MODEL_ENV) CORNERS=$(corner) VIEWS_OUT=$(1) $(LAYOUT) -log $(3)/views_$(corner).log \
		flow/top_views.tcl > /dev/null || (tail -5 $(3)/views_$(corner).log; exit 1)) &&) true
	@grep -h "^bound \|^latency of" $(foreach corner,$(2),$(3)/views_$(corner).log)
endef

.PHONY: handoff handoff-compare check-handoff-case
handoff: $(ECO_TOP)/final.odb $(ECO_PARTITION_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/netlists $(HANDOFF)/parasitics $(HANDOFF)/constraints $(HANDOFF)/reports $(ECO_TOP)/logs

	# Layouts and abstracts
	cp $(ECO_TOP)/final.gds $(HANDOFF)/prc_top.gds
	cp $(ECO_PARTITION)/final.gds $(HANDOFF)/prc_partition.gds
	cp $(ECO_PARTITION)/prc_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PARTITION)/prc_partition_$(corner).lib) \
		$(HANDOFF)/

	# The top's timing model for each corner in func, one session each, and its abstract
	$(call top_models,$(HANDOFF),$(HANDOFF_CORNERS),$(ECO_TOP)/logs)

	# Netlists before and after the ECO
	cp $(PARTITION)/final.v $(HANDOFF)/netlists/prc_partition_frozen.v
	cp $(ECO_PARTITION)/final.v $(HANDOFF)/netlists/prc_partition_eco.v
	cp $(TOP)/final.v $(HANDOFF)/netlists/prc_top_frozen.v
	cp $(ECO_TOP)/final.v $(HANDOFF)/netlists/prc_top_eco.v

	# Parasitics at the updated RC. The kit has one set of extraction rules, so each corner gets the same.
	$(foreach corner,$(HANDOFF_CORNERS),cp $(ECO_TOP)/final.spef $(HANDOFF)/parasitics/prc_top_$(corner).spef &&) true
	$(foreach corner,$(HANDOFF_CORNERS),cp $(ECO_PARTITION)/final.spef $(HANDOFF)/parasitics/prc_partition_$(corner).spef &&) true

	# Constraints of each mode as read on the final layouts
	$(foreach mode,$(HANDOFF_MODES),$(ECO_TOP_ENV) SIGNOFF_MODE=$(mode) CORNERS=ss SDC_OUT=$(HANDOFF)/constraints/prc_top_$(mode).sdc \
		$(LAYOUT) -log $(ECO_TOP)/logs/sdc_$(mode).log flow/mode_sdc.tcl > /dev/null &&) true
	$(foreach mode,$(HANDOFF_MODES),$(ECO_PARTITION_ENV) SIGNOFF_MODE=$(mode) CORNERS=ss \
		SDC_OUT=$(HANDOFF)/constraints/prc_partition_$(mode).sdc \
		$(LAYOUT) -log $(ECO_PARTITION)/logs/sdc_$(mode).log flow/mode_sdc.tcl > /dev/null &&) true

	# Sign-off's timing and IR reports of the ECO build
	$(foreach level,prc_partition_eco prc_top_eco,test -f $(SIGNOFF_OUT)/$(level)/report.json \
		|| { echo "HANDOFF FAIL: no sign-off run of $(level) in $(SIGNOFF_OUT)"; exit 1; }; \
		mkdir -p $(HANDOFF)/reports/$(level) && cp -r $(SIGNOFF_OUT)/$(level)/timing $(SIGNOFF_OUT)/$(level)/ir \
		$(SIGNOFF_OUT)/$(level)/report.json $(HANDOFF)/reports/$(level)/ &&) true

	@test $$(ls $(HANDOFF)/*.lib | wc -l) -eq 6 && test -s $(HANDOFF)/prc_top.lef \
		|| { echo "HANDOFF FAIL: a timing model or the top's abstract is missing"; exit 1; }
	@echo "HANDOFF DONE: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# The top's models against flat timing of the ECO build, port by port: setup and hold at each corner in func,
# without the port drivers on either side, as the models are written. Each port's slack is taken from the
# clock arrival at the reference register of its budget, which flat timing finds inside the design and the
# model's shell lacks. The timer gives no reconvergence credit between that register and the one that
# captures an input, so inputs agree to the interpolation of the model's tables and get the 0.5 ps of the
# partition's register paths. Flat timing's credit against the launching register only makes outputs read
# worse from the model, and so does the latency that the models add at inputs under a latency-free bound.
# No prerequisites, so that it can read any build.
HANDOFF_COMPARE = build/handoff-compare
TOP_PORTS_ENV = $(ECO_KIT) TOP_NETLIST=$(ECO_TOP)/final.v SDC=constraints/prc_top.sdc TIMING_VIEW=1 SIGNOFF_MODE=func
TOP_FLAT_ENV = PARTITION_NETLIST=$(ECO_PARTITION)/final.v TOP_SPEF=$(ECO_TOP)/final.spef \
	PARTITION_SPEF=$(ECO_PARTITION)/final.spef
TOP_VIEW_TOLERANCE = 0.5

# Port slacks of one session: its inputs, the corner and the path of its CSV and log without the suffix
define top_port_slacks
	$(TOP_PORTS_ENV) $(1) CORNERS=$(2) PORT_SLACKS=$(3).csv $(LAYOUT) flow/top_views_compare.tcl > $(3).log 2>&1 \
		|| (tail -5 $(3).log; exit 1)
	@grep "^reference of" $(3).log
endef
define top_model_slacks
	$(call top_port_slacks,TOP_MODEL=$(1)/prc_top_$(2).lib BLOCK_LEFS=$(HANDOFF_COMPARE)/prc_top.lef \
		SHELL_NETLIST=$(3)_shell.v,$(2),$(3))
endef

# Model and flat port slacks at one corner
define corner_port_slacks
	$(call top_model_slacks,$(HANDOFF_COMPARE),$(1),$(HANDOFF_COMPARE)/model_ports_$(1))
	$(call top_port_slacks,$(TOP_FLAT_ENV),$(1),$(HANDOFF_COMPARE)/flat_ports_$(1))

endef
HANDOFF_COMPARISONS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold,\
	$(corner)_func_$(check):$(check):$(HANDOFF_COMPARE)/model_ports_$(corner).csv:$(HANDOFF_COMPARE)/flat_ports_$(corner).csv))

handoff-compare:
	mkdir -p $(HANDOFF_COMPARE)/logs
	$(call top_models,$(HANDOFF_COMPARE),$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/logs)
	$(foreach corner,$(HANDOFF_CORNERS),$(call corner_port_slacks,$(corner)))
	python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) $(HANDOFF_COMPARISONS)

# The comparison is seen to fail on models whose setup and hold checks at snd_valid are 1 ps faster. It
# reads the models and flat slacks that handoff-compare wrote, and the faster port must be the only one
# to fail, so that the case stands on the corrected models.
define expect_handoff_fault
	@if $(1) > $(HANDOFF_COMPARE)/cases/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(HANDOFF_COMPARE)/cases/$(2).log \
		|| (tail -5 $(HANDOFF_COMPARE)/cases/$(2).log; echo "$(2): no '$(3)'"; exit 1)
	@test $$(grep -c "reads .* better from the model" $(HANDOFF_COMPARE)/cases/$(2).log) -eq 1 \
		|| (tail -5 $(HANDOFF_COMPARE)/cases/$(2).log; echo "$(2): ports other than the faster one fail"; exit 1)
	@echo "$(2): failed as it should, on '$(3)'"
endef
check-handoff-case:
	mkdir -p $(HANDOFF_COMPARE)/cases
	$(foreach corner,ss ff,python3 tests/cases/faster_top_model.py $(HANDOFF_COMPARE)/prc_top_$(corner).lib \
		$(HANDOFF_COMPARE)/cases/prc_top_$(corner).lib snd_valid 1 &&) true
	$(call top_model_slacks,$(HANDOFF_COMPARE)/cases,ss,$(HANDOFF_COMPARE)/cases/model_ports_ss)
	$(call top_model_slacks,$(HANDOFF_COMPARE)/cases,ff,$(HANDOFF_COMPARE)/cases/model_ports_ff)
	$(call expect_handoff_fault,python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) \
		ss_func:setup:$(HANDOFF_COMPARE)/cases/model_ports_ss.csv:$(HANDOFF_COMPARE)/flat_ports_ss.csv,faster_setup,ss_func: snd_valid reads)
	$(call expect_handoff_fault,python3 flow/compare_top_views.py $(TOP_VIEW_TOLERANCE) \
		ff_func:hold:$(HANDOFF_COMPARE)/cases/model_ports_ff.csv:$(HANDOFF_COMPARE)/flat_ports_ff.csv,faster_hold,ff_func: snd_valid reads)

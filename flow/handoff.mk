# What chip integration receives, from the ECO build at the updated kit, with the frozen netlists beside
# the ECO's: GDS, abstracts and timing models of both levels, netlists, parasitics and constraints of each
# mode, and sign-off's timing and IR reports. The reports come from the ECO's sign-off runs, which must
# have passed first.

HANDOFF = build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift

.PHONY: handoff
handoff: $(ECO_TOP)/final.odb $(ECO_PARTITION_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/netlists $(HANDOFF)/parasitics $(HANDOFF)/constraints $(HANDOFF)/reports $(ECO_TOP)/logs

	# Layouts and abstracts
	cp $(ECO_TOP)/final.gds $(HANDOFF)/prc_top.gds
	cp $(ECO_PARTITION)/final.gds $(HANDOFF)/prc_partition.gds
	cp $(ECO_PARTITION)/prc_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PARTITION)/prc_partition_$(corner).lib) \
		$(HANDOFF)/

	# The top's timing model for each corner in func, one session each, and its abstract
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_ENV) TIMING_VIEW=1 SIGNOFF_MODE=func CORNERS=$(corner) VIEWS_OUT=$(HANDOFF) \
		$(LAYOUT) -log $(ECO_TOP)/logs/views_$(corner).log flow/top_views.tcl > /dev/null &&) true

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

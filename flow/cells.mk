# Placed cells of both levels by origin, and the endpoints behind their hold buffers, at the fast corner.
# No prerequisites, so that it reads the routed build as it stands and never starts a stage.

CELLS = build/cells

.PHONY: cell-classes check-cell-classes-case

define cell_classes
	$(2) LAYOUT_DB=$(3) SYNTH_NETLIST=$(4) SPEF=$(5) CORNERS=ff HOLD_OUT=$(CELLS)/$(1)_hold.csv \
		$(LAYOUT) flow/cell_classes.tcl > $(CELLS)/$(1).log 2>&1; status=$$?; \
	sed -n '/^cell classes/,$$p' $(CELLS)/$(1).log | grep -v -e "^\[" -e "^read " ; \
	grep -q "^CLASSES PASS" $(CELLS)/$(1).log || { tail -5 $(CELLS)/$(1).log; exit 1; }; exit $$status
endef
cell-classes:
	mkdir -p $(CELLS)
	@$(call cell_classes,prc_partition,$(PARTITION_ENV),$(PARTITION)/final.odb,$(PARTITION)/synth.v,$(PARTITION)/final.spef)
	@$(call cell_classes,prc_top,$(TOP_ENV),$(TOP)/final.odb,$(TOP)/synth.v,$(TOP)/final.spef)

# The check is seen to fail on a partition with one instance whose name no step of the flow gives
check-cell-classes-case:
	mkdir -p $(CELLS)/cases
	LAYOUT_DB=$(PARTITION)/final.odb CASE_DB=$(CELLS)/cases/stray_instance.odb $(LAYOUT) tests/cases/stray_instance.tcl \
		> $(CELLS)/cases/stray_instance_write.log 2>&1 || (tail -5 $(CELLS)/cases/stray_instance_write.log; exit 1)
	@if $(PARTITION_ENV) LAYOUT_DB=$(CELLS)/cases/stray_instance.odb SYNTH_NETLIST=$(PARTITION)/synth.v CORNERS=ff \
		$(LAYOUT) flow/cell_classes.tcl > $(CELLS)/cases/stray_instance.log 2>&1; then \
		echo "stray_instance: the check passed a bad input"; exit 1; fi
	@grep -q "spare_buffer_1 (BUFx2_ASAP7_75t_L) falls in no class" $(CELLS)/cases/stray_instance.log \
		|| (tail -5 $(CELLS)/cases/stray_instance.log; echo "stray_instance: no 'falls in no class'"; exit 1)
	@echo "stray_instance: failed as it should, on 'spare_buffer_1 (BUFx2_ASAP7_75t_L) falls in no class'"

# Updated kit of the change request, and the ECO's own checks

KIT = build/kit
ECO_CHECKS = build/eco-checks
KIT_SCALE = 1.12
KIT_LAYERS = M2,M3,M4,M5
SLVT_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_*))

# Views of the updated kit for the ECO stages and their sign-off
KIT_WIRE_RC = $(KIT)/setRC.tcl
KIT_RCX_RULES = $(KIT)/rcx_patterns.rules
KIT_BANNED = $(KIT)/banned_cells.txt
KIT_DONT_USE = $(KIT)/dont_use.txt

.PHONY: kit check-kit-case check-banned check-changes check-eco-cases

# The kit is derived again only when the installed views, the script or the settings change
kit: $(KIT)/summary.txt
$(KIT)/kit.stamp: private STAGE_INPUTS = eco/derive_kit.py $(WIRE_RC) $(RCX_RULES) $(TECH_LEF) $(SLVT_LIBS)
$(KIT)/kit.stamp: private STAGE_SETTINGS = $(KIT_SCALE) $(KIT_LAYERS)
$(KIT)/summary.txt $(KIT_WIRE_RC) $(KIT_RCX_RULES) $(KIT_BANNED) $(KIT_DONT_USE) &: $(KIT)/kit.stamp
	@python3 eco/derive_kit.py --scale $(KIT_SCALE) --layers $(KIT_LAYERS) --tech-lef $(TECH_LEF) \
		--wire-rc $(WIRE_RC) --rcx-rules $(RCX_RULES) --out $(KIT) $(SLVT_LIBS)

# Each check of this file is seen to fail on its bad input from tests/cases
define expect_eco_fault
	@mkdir -p $(ECO_CHECKS)/cases
	@if $(1) > $(ECO_CHECKS)/cases/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(ECO_CHECKS)/cases/$(2).log || (tail -5 $(ECO_CHECKS)/cases/$(2).log; echo "$(2): no '$(3)'"; exit 1)
	@echo "$(2): failed as it should, on '$(3)'"
endef

KIT_CASE = python3 eco/derive_kit.py --tech-lef $(TECH_LEF) --out $(ECO_CHECKS)/kit_case
check-kit-case:
	$(call expect_eco_fault,$(KIT_CASE) --wire-rc tests/cases/rc_without_m4.tcl --rcx-rules $(RCX_RULES) $(SLVT_LIBS),rc_without_m4,KIT FAIL: tests/cases/rc_without_m4.tcl has no set_layer_rc capacitance for M4)
	$(call expect_eco_fault,$(KIT_CASE) --wire-rc $(WIRE_RC) --rcx-rules tests/cases/rules_without_m4.rules $(SLVT_LIBS),rules_without_m4,KIT FAIL: tests/cases/rules_without_m4.rules holds no capacitance rows for M4)
	$(call expect_eco_fault,$(KIT_CASE) --wire-rc $(WIRE_RC) --rcx-rules $(RCX_RULES) tests/cases/slvt_without_aoi.lib,slvt_without_aoi,KIT FAIL: no SLVT AOI cell of drive xp33)

# Banned cells in the netlists of both levels; the frozen ones unless ECO_NETLISTS names others
ECO_NETLISTS ?= build/flow/prc_partition/final.v build/flow/prc_top/final.v
check-banned: $(KIT_BANNED)
	python3 eco/check_banned.py $(ECO_NETLISTS) $(KIT_BANNED)

# Standard cells that the ECO adds, removes or resizes at each level, against the specification's 4%
ECO_CHANGE_LIMIT = 4
FROZEN_PARTITION_DEF ?= build/flow/prc_partition/final.def
FROZEN_TOP_DEF ?= build/flow/prc_top/final.def
ECO_PARTITION_DEF ?= build/eco/prc_partition/final.def
ECO_TOP_DEF ?= build/eco/prc_top/final.def
check-changes:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	python3 eco/count_changes.py $(FROZEN_PARTITION_DEF) $(ECO_PARTITION_DEF) $(ECO_CHANGE_LIMIT) \
		--list $(ECO_CHECKS)/prc_partition_changes.txt || status=1; \
	python3 eco/count_changes.py $(FROZEN_TOP_DEF) $(ECO_TOP_DEF) $(ECO_CHANGE_LIMIT) \
		--list $(ECO_CHECKS)/prc_top_changes.txt || status=1; \
	exit $$status

check-eco-cases: $(KIT_BANNED)
	$(call expect_eco_fault,python3 eco/check_banned.py tests/cases/banned_cells.v $(KIT_BANNED),banned_cells,BANNED FAIL: 2 banned instances)
	$(call expect_eco_fault,python3 eco/check_banned.py tests/cases/no_cells.v $(KIT_BANNED),banned_no_cells,holds no standard cells)
	$(call expect_eco_fault,python3 eco/count_changes.py tests/cases/eco_frozen.def tests/cases/eco_too_many.def $(ECO_CHANGE_LIMIT) \
		--list $(ECO_CHECKS)/cases/eco_too_many_changes.txt,eco_too_many,CHANGES FAIL: 8.00% of the standard cells changed$(COMMA) over 4%)

# Release 1.1 against 1.0 as chip integration takes it: the abstracts of both levels, and the power of each
# level by class from sign-off's table of instances. No prerequisites, so that they read the builds as
# they stand and never start a stage.

ABSTRACT_PARTITION_REF ?= build/flow/prc_partition/prc_partition.lef
ABSTRACT_PARTITION_NEW ?= build/r11/prc_partition/prc_partition.lef
ABSTRACT_TOP_REF ?= build/handoff-compare/prc_top.lef
ABSTRACT_TOP_NEW ?= build/handoff-r11/prc_top.lef
ABSTRACT_CASES = build/abstract-cases

POWER_PARTITION_ECO ?= build/baseline/prc_partition_eco/power/instances.tsv
POWER_TOP_ECO ?= build/baseline/prc_top_eco/power/instances.tsv
POWER_PARTITION_R11 ?= build/signoff/prc_partition_r11/power/instances.tsv
POWER_TOP_R11 ?= build/signoff/prc_top_r11/power/instances.tsv
POWER_LEVELS ?= prc_partition_eco:$(POWER_PARTITION_ECO) prc_top_eco:$(POWER_TOP_ECO) \
	prc_partition_r11:$(POWER_PARTITION_R11) prc_top_r11:$(POWER_TOP_R11)
# The 850 MHz levels alone, whose 1.0 base is taken from release 1.2's run
R11_POWER_LEVELS = prc_partition_r11:$(POWER_PARTITION_R11) prc_top_r11:$(POWER_TOP_R11)
POWER_CLASSES = build/power-classes

.PHONY: check-abstracts check-abstract-case power-classes check-power-case

# Each check of this file is seen to fail on its bad input: the command, the case, the text, the folder
define expect_case_fault
	@mkdir -p $(strip $(4))
	@if $(1) > $(strip $(4))/$(strip $(2)).log 2>&1; then echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@grep -q "$(strip $(3))" $(strip $(4))/$(strip $(2)).log \
		|| (tail -5 $(strip $(4))/$(strip $(2)).log; echo "$(strip $(2)): no '$(strip $(3))'"; exit 1)
	@echo "$(strip $(2)): failed as it should, on '$(strip $(3))'"
endef

# Both abstracts, pin by pin and shape by shape
check-abstracts:
	@status=0; \
	python3 flow/compare_abstract.py $(ABSTRACT_PARTITION_REF) $(ABSTRACT_PARTITION_NEW) || status=1; \
	python3 flow/compare_abstract.py $(ABSTRACT_TOP_REF) $(ABSTRACT_TOP_NEW) || status=1; \
	exit $$status

# The comparison is seen to fail on a partition abstract whose wr_valid pin is one track higher
check-abstract-case:
	mkdir -p $(ABSTRACT_CASES)
	python3 tests/cases/moved_pin.py $(ABSTRACT_PARTITION_REF) $(ABSTRACT_CASES)/moved_pin.lef wr_valid 0.048
	$(call expect_case_fault,python3 flow/compare_abstract.py $(ABSTRACT_PARTITION_REF) $(ABSTRACT_CASES)/moved_pin.lef,\
		moved_pin,ABSTRACT FAIL: prc_partition$(COMMA) 1 difference: pin wr_valid port 1 shape M4,$(ABSTRACT_CASES))

# Power by class of each level in POWER_LEVELS (name:table), with the class of every instance written
# beside its log
power-classes:
	@mkdir -p $(POWER_CLASSES)
	@status=0; \
	for level in $(POWER_LEVELS); do \
		name=$${level%%:*}; table=$${level#*:}; \
		python3 flow/power_classes.py $$name $$table --classes $(POWER_CLASSES)/$$name.csv \
			> $(POWER_CLASSES)/$$name.log 2>&1 || status=1; \
		cat $(POWER_CLASSES)/$$name.log; \
	done; \
	exit $$status

# The table is seen to fail on instances of which one falls in no class
check-power-case:
	$(call expect_case_fault,python3 flow/power_classes.py unclassed tests/cases/power_unclassed.tsv,\
		power_unclassed,POWER CLASSES FAIL: unclassed: 1 of 6 instances not in exactly one class$(COMMA) first spare_buffer_1,\
		$(POWER_CLASSES)/cases)

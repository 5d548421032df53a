# Unit benches and their mutants

# A bench passes only when the run exits cleanly and prints its pass line. Each survivor of sign-off's
# draw is written as a mutated copy, and the bench must fail on it.

UNITS = build/units
UNIT_COUNTER = rtl/prc_counter.sv tests/units/prc_counter_tb.sv
UNIT_WEIGHTS_LIB = rtl/prc_partition_pkg.sv model/cells/ICGx1_ASAP7_75t_L.sv rtl/prc_clock_gate.sv
UNIT_WEIGHTS_TB = tests/units/prc_weight_registers_tb.sv

.PHONY: unit-benches check-unit-mutants

# One run: its files, its top, its log
define unit_run
	$(SIMULATOR) $(1) --top $(2) --seed 1 > $(3) 2>&1 || (grep -m5 "UNIT\|rror" $(3); echo "UNIT FAIL $(3)"; exit 1)
	@grep "UNIT PASS" $(3) || (tail -5 $(3); echo "UNIT FAIL $(3): no pass line"; exit 1)
endef

unit-benches:
	mkdir -p $(UNITS)
	$(call unit_run,$(UNIT_COUNTER),prc_counter_tb,$(UNITS)/prc_counter.log)
	$(call unit_run,$(UNIT_WEIGHTS_LIB) rtl/prc_weight_registers.sv $(UNIT_WEIGHTS_TB),prc_weight_registers_tb,$(UNITS)/prc_weight_registers.log)

# A mutated copy of one RTL line, as tests/proofs/mutate.py writes it: file, line, old text, new text, copy
define unit_mutant
	@mkdir -p $(dir $(5))
	python3 tests/proofs/mutate.py $(1) $(2) "$(3)" "$(4)" $(5)
endef

# The run on a mutant must fail with the bench's own UNIT FAIL line: files, top, case name
define unit_mutant_run
	@if $(SIMULATOR) $(1) --top $(2) --seed 1 > $(UNITS)/mutants/$(3).log 2>&1; then \
		echo "$(3): the bench passed a mutant"; exit 1; fi
	@grep -q "UNIT FAIL" $(UNITS)/mutants/$(3).log || (tail -5 $(UNITS)/mutants/$(3).log; echo "$(3): no UNIT FAIL"; exit 1)
	@echo "$(3): caught, $$(grep -m1 'UNIT FAIL' $(UNITS)/mutants/$(3).log | sed 's/.*UNIT FAIL //')"
endef

# prc_counter.sv:38, bit 21 of the count's next value stuck at 0 (byte 2, bit 5)
# prc_weight_registers.sv:32, the clock gate's enable without its valid term, without its valid and
# destination terms (sign-off's survivor), and stuck at 1
check-unit-mutants:
	$(call unit_mutant,rtl/prc_counter.sv,38,count[8*b+7:8*b] + {7'd0$(COMMA) carry};,(count[8*b+7:8*b] + {7'd0$(COMMA) carry}) & ((b == 2) ? 8'hdf : 8'hff);,$(UNITS)/mutants/counter_bit21/prc_counter.sv)
	$(call unit_mutant_run,$(UNITS)/mutants/counter_bit21/prc_counter.sv tests/units/prc_counter_tb.sv,prc_counter_tb,counter_bit21)
	$(call unit_mutant,rtl/prc_weight_registers.sv,32,write_valid[WRITER] && ,,$(UNITS)/mutants/gate_valid/prc_weight_registers.sv)
	$(call unit_mutant_run,$(UNIT_WEIGHTS_LIB) $(UNITS)/mutants/gate_valid/prc_weight_registers.sv $(UNIT_WEIGHTS_TB),prc_weight_registers_tb,gate_valid)
	$(call unit_mutant,rtl/prc_weight_registers.sv,32,write_valid[WRITER] && (write_dest[WRITER] == DEST_WEIGHT) && ,1'b1 && ,$(UNITS)/mutants/gate_valid_dest/prc_weight_registers.sv)
	$(call unit_mutant_run,$(UNIT_WEIGHTS_LIB) $(UNITS)/mutants/gate_valid_dest/prc_weight_registers.sv $(UNIT_WEIGHTS_TB),prc_weight_registers_tb,gate_valid_dest)
	$(call unit_mutant,rtl/prc_weight_registers.sv,32,= write_valid[WRITER] && (write_dest[WRITER] == DEST_WEIGHT) && (write_index[WRITER] == 5'(e));,= 1'b1;,$(UNITS)/mutants/gate_open/prc_weight_registers.sv)
	$(call unit_mutant_run,$(UNIT_WEIGHTS_LIB) $(UNITS)/mutants/gate_open/prc_weight_registers.sv $(UNIT_WEIGHTS_TB),prc_weight_registers_tb,gate_open)

# Partition bench with its inside checks, and a run with a core reset in mid-frame
PARTITION_BENCH_FILES = model/cells/ICGx1_ASAP7_75t_L.sv model/cells/AND2x2_ASAP7_75t_L.sv model/ram/fakeram_256x128.sv \
	model/ram/fakeram7_64x256.sv model/prc_model_pkg.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/prc_partition.json'))['files']))")
PARTITION_BENCH = tests/partition/prc_partition_checks.sv tests/partition/prc_partition_tb.sv
PARTITION_BENCH_RUNS = +seed=1,+frames=3 +seed=2,+frames=4,+reset_frame=2

.PHONY: partition-checks check-partition-mutants

partition-checks:
	mkdir -p $(UNITS)
	@for run in $(PARTITION_BENCH_RUNS); do \
		log=$(UNITS)/prc_partition_$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
		$(SIMULATOR) $(PARTITION_BENCH_FILES) $(PARTITION_BENCH) --top prc_partition_tb --seed 1 $$(echo $$run | tr ',' ' ') \
			> $$log 2>&1 || { grep -m5 "FAIL\|rror" $$log; echo "UNIT FAIL $$log"; exit 1; }; \
		grep -q "^BENCH PASS" $$log && grep "^CHECKS PASS" $$log || { tail -5 $$log; echo "UNIT FAIL $$log"; exit 1; }; \
	done

# A mutant run of the partition bench must fail on one of the checks: mutated file, case name
define partition_mutant_run
	@if $(SIMULATOR) $(filter-out $(patsubst $(UNITS)/mutants/$(2)/%,%,$(1)),$(PARTITION_BENCH_FILES)) $(1) $(PARTITION_BENCH) --top prc_partition_tb --seed 1 \
		+seed=1 +frames=3 > $(UNITS)/mutants/$(2).log 2>&1; then echo "$(2): the bench passed a mutant"; exit 1; fi
	@grep -q "CHECK FAIL" $(UNITS)/mutants/$(2).log || (tail -5 $(UNITS)/mutants/$(2).log; echo "$(2): no CHECK FAIL"; exit 1)
	@echo "$(2): caught, $$(grep -m1 'CHECK FAIL' $(UNITS)/mutants/$(2).log | sed 's/.*CHECK FAIL: //')"
endef

# prc_partition.sv:141, the reset term of the compute clock gate's enable inverted
# prc_schedule.sv:625, the reset of a job pointer's part lost
# prc_schedule.sv:697-700, the Cholesky step cleared in the cycles of the Gram phase that do not end it
check-partition-mutants:
	$(call unit_mutant,rtl/prc_partition.sv,141,(ctl_busy || reset),(ctl_busy || !reset),$(UNITS)/mutants/compute_gate/rtl/prc_partition.sv)
	$(call partition_mutant_run,$(UNITS)/mutants/compute_gate/rtl/prc_partition.sv,compute_gate)
	$(call unit_mutant,rtl/prc_schedule.sv,625,job_part[m] <= '0;,job_part[m] <= job_part[m];,$(UNITS)/mutants/job_part_reset/rtl/prc_schedule.sv)
	$(call partition_mutant_run,$(UNITS)/mutants/job_part_reset/rtl/prc_schedule.sv,job_part_reset)
	$(call unit_mutant,rtl/prc_schedule.sv,697,GRAM: begin,GRAM: begin if (!phase_done) step <= '0;,$(UNITS)/mutants/gram_step/first.sv)
	$(call unit_mutant,$(UNITS)/mutants/gram_step/first.sv,700,step <= '0;,,$(UNITS)/mutants/gram_step/rtl/prc_schedule.sv)
	$(call partition_mutant_run,$(UNITS)/mutants/gram_step/rtl/prc_schedule.sv,gram_step)

# Unit benches of the two modules whose mutants the top's bench leaves alive, in the four-state simulator,
# and the same benches on each survivor's mutated copy, which must fail. A bench passes only when the run
# exits cleanly and prints its UNIT PASS line.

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
# prc_weight_registers.sv:32, the clock gate's enable without its valid term, and stuck at 1
check-unit-mutants:
	$(call unit_mutant,rtl/prc_counter.sv,38,count[8*b+7:8*b] + {7'd0$(COMMA) carry};,(count[8*b+7:8*b] + {7'd0$(COMMA) carry}) & ((b == 2) ? 8'hdf : 8'hff);,$(UNITS)/mutants/counter_bit21/prc_counter.sv)
	$(call unit_mutant_run,$(UNITS)/mutants/counter_bit21/prc_counter.sv tests/units/prc_counter_tb.sv,prc_counter_tb,counter_bit21)
	$(call unit_mutant,rtl/prc_weight_registers.sv,32,write_valid[WRITER] && ,,$(UNITS)/mutants/gate_valid/prc_weight_registers.sv)
	$(call unit_mutant_run,$(UNIT_WEIGHTS_LIB) $(UNITS)/mutants/gate_valid/prc_weight_registers.sv $(UNIT_WEIGHTS_TB),prc_weight_registers_tb,gate_valid)
	$(call unit_mutant,rtl/prc_weight_registers.sv,32,= write_valid[WRITER] && (write_dest[WRITER] == DEST_WEIGHT) && (write_index[WRITER] == 5'(e));,= 1'b1;,$(UNITS)/mutants/gate_open/prc_weight_registers.sv)
	$(call unit_mutant_run,$(UNIT_WEIGHTS_LIB) $(UNITS)/mutants/gate_open/prc_weight_registers.sv $(UNIT_WEIGHTS_TB),prc_weight_registers_tb,gate_open)

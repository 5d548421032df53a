# Proofs of the mutant survivors that change no output, and their counter-cases

PROOFS = build/proofs
PROOF_LIMIT ?= 1800

.PHONY: mutant-proofs check-proof-cases

# The proof files name the mutated copies under build/proofs, so each proof runs from a copy of its file
# that names PROOFS instead

# A proof passes only with PASS from the model checker; a failure, an error or the time limit fails it
define proof
	@mkdir -p $(PROOFS)/$(2)
	@sed -e 's|build/proofs/|$(PROOFS)/|' $(4) tests/proofs/$(1).sby > $(PROOFS)/$(2)/$(1).sby
	@start=$$(date +%s); \
	timeout $(PROOF_LIMIT) sby -f -d $(PROOFS)/$(2)/work $(PROOFS)/$(2)/$(1).sby $(3) > $(PROOFS)/$(2)/sby.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q "DONE (PASS" $(PROOFS)/$(2)/sby.log; then \
		echo "PROOF PASS $(2) ($$seconds s)"; \
	elif [ $$status -eq 124 ]; then \
		echo "PROOF FAIL $(2): no answer within $(PROOF_LIMIT) s"; exit 1; \
	else \
		grep -E "failed assertion|DONE" $(PROOFS)/$(2)/sby.log | tail -2; \
		echo "PROOF FAIL $(2) ($$seconds s, see $(PROOFS)/$(2)/sby.log)"; exit 1; \
	fi
endef

# A counter-case passes only when the model checker shows a counterexample
define counter_case
	@mkdir -p $(PROOFS)/$(2)
	@sed 's|build/proofs/|$(PROOFS)/|' tests/proofs/$(1).sby > $(PROOFS)/$(2)/$(1).sby
	@start=$$(date +%s); \
	timeout $(PROOF_LIMIT) sby -f -d $(PROOFS)/$(2)/work $(PROOFS)/$(2)/$(1).sby $(3) > $(PROOFS)/$(2)/sby.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q "DONE (FAIL" $(PROOFS)/$(2)/sby.log && grep -q "failed assertion" $(PROOFS)/$(2)/sby.log; then \
		echo "CASE PASS $(2): $$(grep -m1 'failed assertion' $(PROOFS)/$(2)/sby.log | sed 's/.*summary: *//') ($$seconds s)"; \
	else \
		echo "CASE FAIL $(2): no counterexample ($$(grep -m1 'DONE' $(PROOFS)/$(2)/sby.log))"; exit 1; \
	fi
endef

# prc_readout.sv:132, ~bound stuck at 1: the mutated copy against the readout, from reset
$(PROOFS)/readout/prc_readout.sv: rtl/prc_readout.sv tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $< 132 '~bound' "1'b1" $@

# the same line with ~wt_valid stuck at 1, which the readout does see
$(PROOFS)/readout_case/prc_readout.sv: rtl/prc_readout.sv tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $< 132 '~wt_valid' "1'b1" $@

# prc_operand_select.sv:188 and prc_sram_256x128.sv:29 act only where a valid product meets a result
# bypass on its second operand, or reads element 0 of a history read register that was not loaded at
# the edge before; both are proved never to happen in the partition from its reset
#
# prc_operand_select.sv:139 clears the weight bit of multiplier 1's second-operand tag, which could only
# make a bypass match where there was none, so the bypass property is proved on the mutated partition too
$(PROOFS)/bypass_weight/prc_operand_select.sv: rtl/prc_operand_select.sv tests/proofs/mutate.py
	@mkdir -p $(@D)
	python3 tests/proofs/mutate.py $< 139 'tag_b_next.weight = ' 'tag_b_next.weight = NEWTON && ' $@

mutant-proofs: $(PROOFS)/readout/prc_readout.sv $(PROOFS)/bypass_weight/prc_operand_select.sv
	$(call proof,readout,readout,proof)
	$(call proof,partition_operands,bypass,bypass)
	$(call proof,partition_operands,history,history)
	$(call proof,partition_operands,bypass_weight,bypass,-e 's|^rtl/prc_operand_select.sv$$|$(PROOFS)/bypass_weight/prc_operand_select.sv|')

check-proof-cases: $(PROOFS)/readout_case/prc_readout.sv
	$(call counter_case,readout,readout_case,case)
	$(call counter_case,partition_operands,history_one,history_one)

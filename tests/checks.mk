# Checks of the function: the model against double precision, the bench under both simulators and
# sign-off's function checks at both levels

# A speed grade runs the bench from its own design description, at its own period, into its own folder
BENCH_DESIGN ?= design.json
BENCH_PERIOD ?= 1.176
BENCH_OUT ?= build/bench-four-state
BENCH_FILES = $(shell python3 -c "import json; d=json.load(open('$(BENCH_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; [print(r.split(' +period_ns=')[0].replace(' ', ',')) for r in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']]")
SIM_MODELS = model/cells/ICGx1_ASAP7_75t_L.sv model/cells/AND2x2_ASAP7_75t_L.sv model/ram/fakeram7_256x256.sv model/ram/fakeram_256x128.sv model/ram/fakeram7_64x256.sv
SIGNOFF_JOBS ?= 4

.PHONY: model-check bench-four-state function mutants ci sizing

# Reference model against an independent double-precision calculation, in both simulators
model-check:
	mkdir -p build/model-check
	verilator --binary --timing -fno-inline-funcs-eager --unroll-count 1 --top-module prc_model_check \
		--Mdir build/model-check/obj --build-jobs 2 model/prc_model_pkg.sv model/prc_model_check.sv \
		> build/model-check/build.log 2>&1 || (tail -20 build/model-check/build.log; exit 1)
	build/model-check/obj/Vprc_model_check > build/model-check/two_state.log 2>&1 || (tail -20 build/model-check/two_state.log; exit 1)
	@grep "prc_model_check:" build/model-check/two_state.log
	$(SIMULATOR) model/prc_model_pkg.sv model/prc_model_check.sv --top prc_model_check \
		> build/model-check/four_state.log 2>&1 || (tail -20 build/model-check/four_state.log; exit 1)
	@tail -1 build/model-check/four_state.log

# Every bench run in the four-state simulator; each run's last line must be BENCH PASS
bench-four-state:
	mkdir -p $(BENCH_OUT)
	@status=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		$(SIMULATOR) -Itb $(SIM_MODELS) $(BENCH_FILES) --top prc_tb --seed 1 $$args +period_ns=$(BENCH_PERIOD) \
			> $(BENCH_OUT)/$$run.log 2>&1; \
		last=$$(tail -1 $(BENCH_OUT)/$$run.log); \
		if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run: $$last"; status=1; fi; \
	done; exit $$status

# Sign-off's lock, design, bench and coverage checks at both levels, each in its own folder
function:
	signoff run signoff/prc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/function_top
	signoff run signoff/prc_partition.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/function_partition

mutants:
	signoff run signoff/prc_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants_top

# Continuous integration: the test command of the README
ci: model-check unit-benches check-unit-mutants partition-checks check-partition-mutants function mutants ci-flow

# Sizing trial: the partition synthesized with each multiplier count, from a copy of the RTL whose
# NUM_CMULT default is changed (the design itself is instantiated without parameter overrides)
SIZING = build/sizing
sizing:
	@for count in 1 2 3; do \
		mkdir -p $(SIZING)/cmult$$count/rtl; \
		for file in $(PARTITION_FILES); do \
			sed "s/parameter int NUM_CMULT = [0-9]/parameter int NUM_CMULT = $$count/" $$file > $(SIZING)/cmult$$count/$$file; \
		done; \
		files=$$(for file in $(PARTITION_FILES); do printf '%s ' $(SIZING)/cmult$$count/$$file; done); \
		SYNTH_TOP=prc_partition SYNTH_OUT=$(SIZING)/cmult$$count SYNTH_SDC=constraints/prc_partition.sdc SYNTH_FILES="$$files" \
		SYNTH_LIBS="$(CELL_LIBS_SS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
		SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SYNTH_WIRE_RC=$(WIRE_RC) \
		$(SYNTHESIS) > $(SIZING)/cmult$$count/synth.log 2>&1 || { tail -20 $(SIZING)/cmult$$count/synth.log; exit 1; }; \
		echo "NUM_CMULT=$$count $$(grep -E '^(cells|registers|area)' $(SIZING)/cmult$$count/synth_results.txt | tr '\n' ' ')"; \
	done

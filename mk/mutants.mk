# make mutant-proofs        the survivors of sign-off's mutant draw: SAT proofs for mutants 3, 25 and 12,
#                           an inductive proof for mutant 8, and every bench run with the invariants
#                           behind mutants 12 and 105 bound in
# make mutant-proofs-fails  the invariant runs on RTL copies that break each invariant, which must fail

MUTANT_WORK = $(BUILD)/mutants
MUTANT_RTL = $(filter-out tests/models/%,$(BENCH_RTL))
MUTANT_INVARIANTS = tests/mutants/invariants.sv

# Bench with the invariants, built in Verilator from a list of RTL files: $(1) folder, $(2) RTL files
define mutant_bench
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --build-jobs $(BENCH_JOBS) --top-module ild_tb $(BENCH_DEFINES) --Mdir $(1) -o ild_tb \
	  tests/models/ICGx1_ASAP7_75t_R.v $(2) $(BENCH_FILES) $(MUTANT_INVARIANTS) > $(1)/verilator.log 2>&1 \
	  || { tail -n 20 $(1)/verilator.log; exit 1; }
endef

mutant-sat:
	tclsh tests/mutants/prove_survivors.tcl $(MUTANT_WORK)/sat

$(MUTANT_WORK)/invariants/ild_tb: $(BENCH_RTL) $(BENCH_FILES) $(MUTANT_INVARIANTS)
	$(call mutant_bench,$(@D),$(MUTANT_RTL))

mutant-invariants: $(MUTANT_WORK)/invariants/ild_tb
	@$(call BENCH_LOOP,invariants,$(MUTANT_WORK)/invariants/ild_tb $$args +period_ns=$(BENCH_PERIOD_NS))

mutant-invariants: BENCH_BUILD = $(MUTANT_WORK)

mutant-proofs: mutant-sat mutant-invariants
	@echo "mutant proofs: PASS"

# A start block that enters stage 5 without clearing the stop flag (mutant 105 of the draw), and a known
# entry that starts with two bits
mutant-proofs-fails: $(BENCH_RTL) $(BENCH_FILES) $(MUTANT_INVARIANTS)
	rm -rf $(MUTANT_WORK)/fails && mkdir -p $(MUTANT_WORK)/fails/stop/rtl $(MUTANT_WORK)/fails/start/rtl
	cp $(MUTANT_RTL) $(MUTANT_WORK)/fails/stop/rtl/
	cp $(MUTANT_RTL) $(MUTANT_WORK)/fails/start/rtl/
	sed -i 's/if (clear || resolved || enter_start) begin/if (clear || resolved) begin/' \
	  $(MUTANT_WORK)/fails/stop/rtl/ild_cluster1.sv
	sed -i "s/KNOWN_START = 16'h8000;/KNOWN_START = 16'h8001;/" $(MUTANT_WORK)/fails/start/rtl/ild_cluster1.sv
	! cmp -s rtl/ild_cluster1.sv $(MUTANT_WORK)/fails/stop/rtl/ild_cluster1.sv
	! cmp -s rtl/ild_cluster1.sv $(MUTANT_WORK)/fails/start/rtl/ild_cluster1.sv
	$(call mutant_bench,$(MUTANT_WORK)/fails/stop/build,$(addprefix $(MUTANT_WORK)/fails/stop/rtl/,$(notdir $(MUTANT_RTL))))
	$(call mutant_bench,$(MUTANT_WORK)/fails/start/build,$(addprefix $(MUTANT_WORK)/fails/start/rtl/,$(notdir $(MUTANT_RTL))))
	@$(call expect_failure,$(MUTANT_WORK)/fails/stop/build/ild_tb +test=redirect +period_ns=$(BENCH_PERIOD_NS),\
	  $(MUTANT_WORK)/fails/stop.log,INVARIANT block in stage 5)
	@$(call expect_failure,$(MUTANT_WORK)/fails/start/build/ild_tb +test=random +seed=1 +period_ns=$(BENCH_PERIOD_NS),\
	  $(MUTANT_WORK)/fails/start.log,INVARIANT known entry)
	@echo "mutant-proofs-fails: both broken invariants were caught"

.PHONY: mutant-sat mutant-invariants mutant-proofs mutant-proofs-fails

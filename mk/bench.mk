# Top-level testbench, run from the repository root
BUILD ?= build
BENCH_BUILD ?= $(BUILD)/bench
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 1.111
BENCH_RTL = tests/models/ICGx1_ASAP7_75t_R.v \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_FILES = tb/ild_tb_pkg.sv tb/ild_tb.sv
BENCH_RUNS = tb/runs.txt

# The project's own bench may preset a counter inside the design (+test=carry); sign-off's bench may not,
# so that code is built only with this define
BENCH_DEFINES = -DILD_COUNTER_PRESET

# One line of the run list: log name, run, time and verdict. A run passes when its last line
# is BENCH PASS and nothing failed before it.
define BENCH_LOOP
failed=0; total=0; \
while read -r args; do \
  [ -z "$$args" ] && continue; \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  log=$(BENCH_BUILD)/$(1)/$$name.log; \
  start=$$(date +%s%N); \
  $(2) > $$log 2>&1; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + ms )); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $$log; then \
    printf '%-24s pass %6d ms\n' "$$name" $$ms; \
  else \
    printf '%-24s FAIL %6d ms  %s\n' "$$name" $$ms "$$(grep -m 1 'BENCH FAIL' $$log)"; failed=1; \
  fi; \
done < $(BENCH_RUNS); \
echo "all runs: $$total ms"; \
exit $$failed
endef

.PHONY: bench bench-sim

$(BENCH_BUILD)/verilator/ild_tb: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --build-jobs $(BENCH_JOBS) --top-module ild_tb $(BENCH_DEFINES) \
	  --Mdir $(BENCH_BUILD)/verilator -o ild_tb $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1

$(BENCH_BUILD)/files.f: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(patsubst -D%,+define+%,$(BENCH_DEFINES)) $(BENCH_RTL) $(BENCH_FILES) > $@

# Every run in Verilator, as sign-off builds and runs them
bench: $(BENCH_BUILD)/verilator/ild_tb
	@mkdir -p $(BENCH_BUILD)/verilator
	@$(call BENCH_LOOP,verilator,$(BENCH_BUILD)/verilator/ild_tb $$args +period_ns=$(BENCH_PERIOD_NS))

# Every run in the four-state simulator; its command line is BENCH_SIM_RUN in tools/
bench-sim: $(BENCH_BUILD)/files.f
	@test -n '$(value BENCH_SIM_RUN)' || { echo "bench-sim: BENCH_SIM_RUN is not defined in tools/"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/sim
	@$(call BENCH_LOOP,sim,$(call BENCH_SIM_RUN,$(BENCH_BUILD)/files.f,ild_tb,$$args +period_ns=$(BENCH_PERIOD_NS)))

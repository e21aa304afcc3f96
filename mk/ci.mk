# make test          the checks of every landing, as CI runs them, side by side
# make test-function model, unit benches and the function sign-offs only

CI_SIGNOFF := $(BUILD)/signoff
CI_NETLISTS := $(BUILD)/ci
CI_TILE_DEF := $(TILE_RESULTS)/3_place.odb.def
CI_TOP_DEF := $(TOP_RESULTS)/3_place.odb.def

# Cores of the sign-off runs, all of the machine's when empty
FUNCTION_CORES ?=
EARLY_CORES ?=

# Parts of make test side by side. The function sign-off (lock, design, the bench's twelve runs, coverage
# and the mutants) is the longest and starts first; the layout chain (the tile to its views, then the
# top's placement) runs beside it, and the other jobs take the short checks. The function sign-off's
# thread count is fixed when it starts: its bench build runs on one thread, its coverage and mutant runs
# on FUNCTION_CORES, a layout stage on PNR_THREADS, and the short checks on the rest of 15.
TEST_JOBS ?= 4
TEST_SHARES ?= FUNCTION_CORES=8 EARLY_CORES=2 PNR_THREADS=4
TEST_PARTS := function-signoff early-top check-floorplan check-floorplan-fails place-top \
  equiv-placed-tile early-tile place-tile model-check model-check-fault cases-check unit-decoder \
  unit-decoder-fault

test-function: tools-check model-check model-check-fault cases-check unit-decoder unit-decoder-fault \
  function-signoff

test: tools-check
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --keep-going --output-sync=target $(TEST_SHARES) $(TEST_PARTS)
	@echo "test: every check passed"

# Lock, design, the bench's twelve runs, coverage and the mutants, on the RTL
function-signoff:
	signoff run signoff/ild_top.toml --only lock,design,bench,coverage,mutants $(if $(FUNCTION_CORES),-j $(FUNCTION_CORES)) \
	  --out $(CI_SIGNOFF)/function

# The placed tile, with scan swapped and stitched, equals its RTL in functional mode
$(CI_NETLISTS)/ild_tile_placed.v: $(CI_TILE_DEF)
	mkdir -p $(@D)
	NETLIST_LEFS="$(CHECK_LEFS)" NETLIST_DEF=$< NETLIST_FILE=$@ openroad -exit -no_splash scripts/def_netlist.tcl \
	  > $(CI_NETLISTS)/ild_tile_placed.log 2>&1 || { tail -n 5 $(CI_NETLISTS)/ild_tile_placed.log; exit 1; }

equiv-placed-tile: $(CI_NETLISTS)/ild_tile_placed.v
	$(MAKE) --no-print-directory equiv-tile EQ_NETLIST=$< EQ_STAGES=none

# Constraints and taps of each level before routing
early-tile: $(CI_TILE_DEF)
	signoff run signoff/ild_tile.toml --early $(CI_TILE_DEF) $(if $(EARLY_CORES),-j $(EARLY_CORES)) --out $(CI_SIGNOFF)/early_tile

early-top: $(CI_TOP_DEF)
	signoff run signoff/ild_top.toml --early $(CI_TOP_DEF) $(if $(EARLY_CORES),-j $(EARLY_CORES)) --out $(CI_SIGNOFF)/early_top

# Each corner's view also writes the tile's LEF, so under -j the corners must take turns
$(TILE_RESULTS)/ild_tile_typical.lib: | $(TILE_RESULTS)/ild_tile_slow.lib
$(TILE_RESULTS)/ild_tile_fast.lib: | $(TILE_RESULTS)/ild_tile_typical.lib

.PHONY: test test-function function-signoff equiv-placed-tile early-tile early-top

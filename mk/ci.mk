# make test          the checks of every landing, as CI runs them, side by side
# make test-function model, unit benches and the function sign-offs only

CI_SIGNOFF := $(BUILD)/signoff
CI_NETLISTS := $(BUILD)/ci
CI_TILE_DEF := $(TILE_RESULTS)/3_place.odb.def
CI_TOP_DEF := $(TOP_RESULTS)/3_place.odb.def

# Cores of the sign-off runs, all of the machine's when empty
FUNCTION_CORES ?=
FUNCTION_BASE_CORES ?=
EARLY_CORES ?=

# Parts of make test side by side. Release 1.1's RTL and bench are frozen and signed off, so its function
# sign-off runs lock, design and bench alone, and revision 2's runs whole. Revision 2's is the longest and
# starts first, the layout chain (the tile to its views, then the top's placement) runs beside it, and
# the other jobs take release 1.1's bench, revision 2's synthesis and its proof, and the short checks.
# Release 1.1's part is mostly the bench's build, on one thread, so two cores serve it; revision 2's
# coverage and mutants take six, a layout stage four, and the short checks the rest of 15.
TEST_JOBS ?= 4
TEST_SHARES ?= FUNCTION_CORES=6 FUNCTION_BASE_CORES=2 EARLY_CORES=3 PNR_THREADS=4
TEST_PARTS := function-signoff-rev2 function-signoff early-top check-floorplan check-floorplan-fails place-top \
  equiv-placed-tile early-tile place-tile equiv-rev2 model-check model-check-fault cases-check unit-decoder \
  unit-decoder-fault

test-function: tools-check model-check model-check-fault cases-check unit-decoder unit-decoder-fault \
  function-signoff function-signoff-rev2 equiv-rev2

test: tools-check
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --keep-going --output-sync=target $(TEST_SHARES) $(TEST_PARTS)
	@echo "test: every check passed"

# Release 1.1: lock, design and the bench's twelve runs, on the RTL
function-signoff:
	signoff run signoff/ild_top.toml --only lock,design,bench $(if $(FUNCTION_BASE_CORES),-j $(FUNCTION_BASE_CORES)) \
	  --out $(CI_SIGNOFF)/function

# Revision 2: lock, design, its twelve runs, coverage and the mutants, on the patched copy of the RTL
function-signoff-rev2: rev2-sources
	signoff run signoff/ild_top_rev2.toml --only lock,design,bench,coverage,mutants $(if $(FUNCTION_CORES),-j $(FUNCTION_CORES)) \
	  --out $(CI_SIGNOFF)/function_rev2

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

.PHONY: test test-function function-signoff function-signoff-rev2 equiv-placed-tile early-tile early-top

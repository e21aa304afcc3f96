# make test          the checks of every landing, as CI runs them
# make test-function model, unit benches and the function sign-off only

CI_SIGNOFF := $(BUILD)/signoff
CI_NETLISTS := $(BUILD)/ci
CI_TILE_DEF := $(TILE_RESULTS)/3_place.odb.def
CI_TOP_DEF := $(TOP_RESULTS)/3_place.odb.def

test-function: tools-check model-check model-check-fault cases-check unit-decoder unit-decoder-fault function-signoff

test: test-function place-tile equiv-placed-tile early-tile place-top early-top check-floorplan check-floorplan-fails
	@echo "test: every check passed"

# Lock, design, the bench's twelve runs, coverage and the mutants, on the RTL
function-signoff:
	signoff run signoff/ild_top.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/function

# The placed tile, with scan swapped and stitched, equals its RTL in functional mode
$(CI_NETLISTS)/ild_tile_placed.v: $(CI_TILE_DEF)
	mkdir -p $(@D)
	NETLIST_LEFS="$(CHECK_LEFS)" NETLIST_DEF=$< NETLIST_FILE=$@ openroad -exit -no_splash scripts/def_netlist.tcl \
	  > $(CI_NETLISTS)/ild_tile_placed.log 2>&1 || { tail -n 5 $(CI_NETLISTS)/ild_tile_placed.log; exit 1; }

equiv-placed-tile: $(CI_NETLISTS)/ild_tile_placed.v
	$(MAKE) --no-print-directory equiv-tile EQ_NETLIST=$< EQ_STAGES=none

# Constraints and taps of each level before routing
early-tile: $(CI_TILE_DEF)
	signoff run signoff/ild_tile.toml --early $(CI_TILE_DEF) --out $(CI_SIGNOFF)/early_tile

early-top: $(CI_TOP_DEF)
	signoff run signoff/ild_top.toml --early $(CI_TOP_DEF) --out $(CI_SIGNOFF)/early_top

.PHONY: test test-function function-signoff equiv-placed-tile early-tile early-top

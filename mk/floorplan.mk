# make check-floorplan         placed tile and top against the floorplan and scan targets
# make check-floorplan-fails   the same check on wrong inputs, which it must reject
# make pictures                pictures of both placed levels
# make routed-pictures         pictures of both routed levels, as in runs/

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,--lef $(ASAP7_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

TILE_RESULTS ?= $(abspath $(BUILD)/ild_tile/pnr/results/asap7/ild_tile/base)
TOP_RESULTS ?= $(abspath $(BUILD)/ild_top/pnr/results/asap7/ild_top/base)
TILE_PLACED_DEF := $(TILE_RESULTS)/3_place.odb.def
TOP_PLACED_DEF := $(TOP_RESULTS)/3_place.odb.def
CHECK_TILE = python3 scripts/check_floorplan.py tile $(CELL_LEFS)
CHECK_TOP = python3 scripts/check_floorplan.py top $(CELL_LEFS) --lef $(TILE_RESULTS)/ild_tile.lef
CHECKS := $(BUILD)/ild_top/pnr/checks

check-floorplan: $(TILE_PLACED_DEF) $(TOP_PLACED_DEF)
	$(CHECK_TILE) --def $(TILE_PLACED_DEF) --config flow/ild_tile/config.mk
	$(CHECK_TOP) --def $(TOP_PLACED_DEF) --config flow/ild_top/config.mk

# A mirrored tile, a clock pin off the middle, a tile routed up to M7 and tile 7's scan output on the
# west edge must each be caught
check-floorplan-fails: $(TILE_PLACED_DEF) $(TOP_PLACED_DEF)
	mkdir -p $(CHECKS)
	sed 's/\(- u_tile3 ild_tile .*\) N ;/\1 FS ;/' $(TOP_PLACED_DEF) > $(CHECKS)/mirrored_tile.def
	$(CHECK_TOP) --def $(CHECKS)/mirrored_tile.def --config flow/ild_top/config.mk > $(CHECKS)/mirrored_tile.log; \
	  test $$? -eq 1 && grep -q '^FAIL tile_orientation' $(CHECKS)/mirrored_tile.log
	sed -E '/^ *- clk \+ NET/,/;/s/(FIXED|PLACED) \( [0-9]+ /\1 ( 1000 /' $(TILE_PLACED_DEF) > $(CHECKS)/clock_aside.def
	$(CHECK_TILE) --def $(CHECKS)/clock_aside.def --config flow/ild_tile/config.mk > $(CHECKS)/clock_aside.log; \
	  test $$? -eq 1 && grep -q '^FAIL clock_pin' $(CHECKS)/clock_aside.log
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/ild_tile/config.mk > $(CHECKS)/m7_config.mk
	$(CHECK_TILE) --def $(TILE_PLACED_DEF) --config $(CHECKS)/m7_config.mk > $(CHECKS)/m7_config.log; \
	  test $$? -eq 1 && grep -q '^FAIL routing_layers' $(CHECKS)/m7_config.log
	sed -E '/^ *- scan_out\[31\] \+ NET/,/;/s/(FIXED|PLACED) \( [0-9]+ /\1 ( 0 /' $(TOP_PLACED_DEF) > $(CHECKS)/scan_west.def
	$(CHECK_TOP) --def $(CHECKS)/scan_west.def --config flow/ild_top/config.mk > $(CHECKS)/scan_west.log; \
	  test $$? -eq 1 && grep -q '^FAIL pin_sides' $(CHECKS)/scan_west.log
	@echo "check-floorplan rejected all four wrong inputs"

# Pictures are cut to 16 colours, which keeps them small enough for the run records
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/pictures.tcl && convert $@ -colors 16 $@
PICTURE_CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

$(BUILD)/ild_tile/pnr/placed.png: $(TILE_PLACED_DEF) scripts/pictures.tcl
	mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=400 $(PICTURE)

$(BUILD)/ild_top/pnr/placed.png: $(TOP_PLACED_DEF) scripts/pictures.tcl
	mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(TILE_RESULTS)/ild_tile.lef" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(PICTURE)

$(BUILD)/ild_tile/pnr/routed.png: $(TILE_RESULTS)/6_final.odb.def scripts/pictures.tcl
	mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=400 $(PICTURE)

$(BUILD)/ild_top/pnr/routed.png: $(TOP_RESULTS)/6_final.odb.def scripts/pictures.tcl
	mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_CELL_LEFS) $(TILE_RESULTS)/ild_tile.lef" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 $(PICTURE)

pictures: $(BUILD)/ild_tile/pnr/placed.png $(BUILD)/ild_top/pnr/placed.png
routed-pictures: $(BUILD)/ild_tile/pnr/routed.png $(BUILD)/ild_top/pnr/routed.png

.PHONY: check-floorplan check-floorplan-fails pictures routed-pictures

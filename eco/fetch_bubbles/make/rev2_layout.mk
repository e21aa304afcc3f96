# Revision 2's layout: the FETCH_BUBBLES ECO on release 1.1's routed top
#
# make eco-rev2           the rev2 variant's 6_final.odb, its DEF and GDS, from release 1.1's 6_final.odb
# make eco-rev2-records   tables of the change in build/rev2/eco
#
# Each stage saves its database, and runs again only when the content of its inputs changed: a stage
# depends on a stamp that holds the hashes of its inputs, and the stamp is written only when they differ.
# REV2_START names the start database (release 1.1's, as make builds it); its .sdc lies beside it.

REV2_START ?= $(TOP_PNR)/results/asap7/ild_top/base/6_final.odb
REV2_RESULTS := $(TOP_PNR)/results/asap7/ild_top/rev2
REV2_REPORTS := $(TOP_PNR)/reports/asap7/ild_top/rev2
REV2_ECO := $(BUILD)/rev2/eco
REV2_PATCH_NETLIST = $(REV2_ECO_LOGIC)/eco_logic.v
REV2_REGISTERS = $(REV2_SYNTH)/registers.tsv
REV2_FLOW = $(TOP_FLOW) FLOW_VARIANT=rev2 \
  REV2_PATCH_NETLIST=$(abspath $(REV2_PATCH_NETLIST)) REV2_REGISTERS=$(abspath $(REV2_REGISTERS))

# Hashes of a stage's files, with the top's flow settings and the layout tool's version
rev2_stamp = mkdir -p $(@D) && { sha256sum $(1) flow/ild_top/config.mk | cut -d ' ' -f 1; echo "$(LAYOUT_TOOL_VERSION)"; } \
  > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# With TOP_VARIANT=rev2 the base flow's rules own the rev2 folder (mk/rev2.mk), so these stages are
# defined for the base variant alone
ifneq ($(TOP_VARIANT),rev2)

# Start: a copy of release 1.1's routed top, with its constraints
$(REV2_RESULTS)/5_0_start.inputs: FORCE
	@test -f $(REV2_START) -a -f $(basename $(REV2_START)).sdc || { echo "eco-rev2: no start database $(REV2_START)"; exit 1; }
	@$(call rev2_stamp,$(REV2_START) $(basename $(REV2_START)).sdc)

$(REV2_RESULTS)/5_0_start.odb: $(REV2_RESULTS)/5_0_start.inputs
	cp $(REV2_START) $@
	cp $(basename $(REV2_START)).sdc $(REV2_RESULTS)/5_0_start.sdc

# Patch cells placed, clocked and stitched
$(REV2_RESULTS)/5_1_eco.inputs: $(REV2_RESULTS)/5_0_start.odb $(REV2_PATCH_NETLIST) $(REV2_SYNTH)/ild_top.v \
  eco/fetch_bubbles/eco_place.tcl FORCE
	@$(call rev2_stamp,$(REV2_RESULTS)/5_0_start.odb $(REV2_PATCH_NETLIST) $(REV2_REGISTERS) eco/fetch_bubbles/eco_place.tcl)

$(REV2_RESULTS)/5_1_eco.odb: $(REV2_RESULTS)/5_1_eco.inputs
	$(REV2_FLOW) run RUN_SCRIPT=$(abspath eco/fetch_bubbles/eco_place.tcl) RUN_LOG_NAME_STEM=5_1_eco

# Incremental global and detailed route, then the routed database's timing ECO of the base flow
$(REV2_RESULTS)/5_2_route.inputs: $(REV2_RESULTS)/5_1_eco.odb eco/fetch_bubbles/eco_route.tcl tools/eco.tcl \
  flow/top_routing.tcl FORCE
	@$(call rev2_stamp,$(filter-out FORCE,$^))

$(REV2_RESULTS)/5_2_route.odb: $(REV2_RESULTS)/5_2_route.inputs
	$(REV2_FLOW) run RUN_SCRIPT=$(abspath eco/fetch_bubbles/eco_route.tcl) RUN_LOG_NAME_STEM=5_2_route
	$(REV2_FLOW) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco

# Fill cells, with the check that no start cell moved
$(REV2_RESULTS)/6_1_fill.inputs: $(REV2_RESULTS)/5_2_route.odb eco/fetch_bubbles/eco_fill.tcl FORCE
	@$(call rev2_stamp,$(filter-out FORCE,$^))

$(REV2_RESULTS)/6_1_fill.odb: $(REV2_RESULTS)/6_1_fill.inputs
	$(REV2_FLOW) run RUN_SCRIPT=$(abspath eco/fetch_bubbles/eco_fill.tcl) RUN_LOG_NAME_STEM=6_1_fill

# Final report and GDS of the base flow; the tile's GDS counts by content, and is not built from here
$(REV2_RESULTS)/6_final.inputs: $(REV2_RESULTS)/6_1_fill.odb flow/final_layers.tcl flow/final_corners.tcl FORCE
	@$(call rev2_stamp,$(filter-out FORCE,$^) $(TILE_RESULTS)/6_final.gds)

$(REV2_RESULTS)/6_final.odb: $(REV2_RESULTS)/6_final.inputs
	$(REV2_FLOW) do-6_report do-gds
	cp $(REV2_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_final.sdc

$(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.v $(REV2_RESULTS)/6_final.spef $(REV2_RESULTS)/6_final.sdc: \
  $(REV2_RESULTS)/6_final.odb
	test -f $@

$(REV2_RESULTS)/6_final.odb.def: $(REV2_RESULTS)/6_final.odb
	$(REV2_FLOW) 6_final.odb.def

eco-rev2: $(REV2_RESULTS)/6_final.odb $(REV2_RESULTS)/6_final.odb.def $(REV2_RESULTS)/6_final.gds

.PHONY: eco-rev2

# Records of the change: cells, placement, nets by layer, timing and DRC, clock at the counters' flops
REV2_START_CORNERS ?= $(TOP_PNR)/reports/asap7/ild_top/base/6_corners.rpt
REV2_LOGS := $(TOP_PNR)/logs/asap7/ild_top/rev2

$(REV2_ECO)/clock_%.txt: $(REV2_RESULTS)/6_final.odb scripts/rev2_clock_records.tcl
	mkdir -p $(@D)
	$(REV2_FLOW) run RUN_SCRIPT=$(abspath scripts/rev2_clock_records.tcl) RUN_LOG_NAME_STEM=clock_$* CORNERS=$* \
	  REV2_CLOCK_TABLE=$(abspath $@)

$(REV2_ECO)/cells.txt: $(REV2_RESULTS)/6_final.odb.def $(REV2_PATCH_NETLIST) scripts/rev2_eco_records.py
	@test -f $(REV2_START).def || { echo "eco-rev2-records: no DEF of the start, $(REV2_START).def"; exit 1; }
	python3 scripts/rev2_eco_records.py --start $(REV2_START).def --final $< \
	  --patch-cells $$(awk '$$NF == "cells" { print $$1; exit }' $(REV2_ECO_LOGIC)/cells.txt) \
	  --start-corners $(REV2_START_CORNERS) \
	  --final-corners $(REV2_REPORTS)/6_corners.rpt \
	  --drc "detailed route of the ECO=$(REV2_LOGS)/5_2_route.log" "timing ECO=$(REV2_LOGS)/5_2_eco.log" \
	  --chains $(REV2_RESULTS)/5_1_eco.chains --out $(REV2_ECO)

# The top with the ECO's cells marked, whole and close up
$(REV2_ECO)/eco.png: $(REV2_RESULTS)/6_final.odb.def $(REV2_ECO)/cells.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(subst --lef ,--lef=,$(CELL_LEFS)) --lef $(TILE_RESULTS)/ild_tile.lef \
	  --cells $(REV2_ECO)/cells.txt --png $@ --close $(REV2_ECO)/eco_close.png

eco-rev2-records: $(REV2_ECO)/cells.txt $(REV2_ECO)/clock_slow.txt $(REV2_ECO)/clock_fast.txt $(REV2_ECO)/eco.png
	@cat $(addprefix $(REV2_ECO)/,cells.txt placement.txt nets.txt timing.txt clock_slow.txt clock_fast.txt) | grep -v '^\(clkbuf\|fetch_bubbles\|u_regs\|FILLER\)'

.PHONY: eco-rev2-records

# The records must fail on a layout in which a start cell moved: the final DEF with one register of
# release 1.1 shifted by a site
eco-rev2-records-fails: $(REV2_RESULTS)/6_final.odb.def
	mkdir -p $(REV2_ECO)/fails
	awk '!done && /^ *- u_regs\.hold/ && match($$0, /PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10); $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	  { print }' $< > $(REV2_ECO)/fails/moved.def
	! python3 scripts/rev2_eco_records.py --start $(REV2_START).def --final $(REV2_ECO)/fails/moved.def \
	  --patch-cells 1000 --start-corners $(REV2_START_CORNERS) --final-corners $(REV2_REPORTS)/6_corners.rpt \
	  --chains $(REV2_RESULTS)/5_1_eco.chains --out $(REV2_ECO)/fails
	grep -q 'u_regs.hold.* is now' $(REV2_ECO)/fails/placement.txt
	@echo "eco-rev2-records-fails: a moved start cell fails the records, as it must"

.PHONY: eco-rev2-records-fails

else
eco-rev2 eco-rev2-records eco-rev2-records-fails:
	@echo "$@: run it with TOP_VARIANT=base, which builds the rev2 variant through its own stages"; exit 1
endif

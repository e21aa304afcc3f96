# Synthesis (gatesyn) and the tile's equivalence check (eqcheck)
#
# make synth-tile     build/ild_tile/synth/ild_tile.v
# make synth-top      build/ild_top/synth/ild_top.v, with the tile as a black box
# make eqcheck-tile   proves EQ_NETLIST (default: the tile's synthesized netlist) equal to the RTL
# make equiv-tile     the same

SYNTH_FLAVOURS ?= RVT LVT
TILE_SYNTH ?= $(BUILD)/ild_tile/synth
TOP_SYNTH ?= $(BUILD)/ild_top/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TILE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ild_tile.json"))["files"]))' 2>/dev/null)
# The top is synthesized against the tile's slow view, so the tile's layout and views come first. A
# test for the file when make starts let one make call from an empty build synthesize the top without it.
TILE_VIEW := $(TILE_RESULTS)/ild_tile_slow.lib

# A netlist is rebuilt only when the content of its inputs changes, so each folder keeps a hash of them.
input_hash = mkdir -p $(@D) && { sha256sum $(1) /opt/signoff/sdc.tcl; echo "$(2)"; gatesyn --version 2>/dev/null; } \
  | sha256sum > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_SYNTH)/inputs.sha256: FORCE
	@$(call input_hash,tools/synth.tcl designs/ild_tile.json $(TILE_RTL_FILES) constraints/ild_tile.func.sdc,$(SYNTH_FLAVOURS))

$(TILE_SYNTH)/ild_tile.v: $(TILE_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl ild_tile $(TILE_SYNTH) constraints/ild_tile.func.sdc "$(SYNTH_FLAVOURS)" \
	  $(TILE_RTL_FILES) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(TILE_SYNTH)/synth.log

$(TOP_SYNTH)/inputs.sha256: FORCE $(TILE_VIEW)
	@$(call input_hash,tools/synth.tcl tools/box_parameters.tcl design.json $(RTL_FILES) constraints/ild_top.func.sdc $(TILE_VIEW),$(SYNTH_FLAVOURS))

$(TOP_SYNTH)/ild_top.v: $(TOP_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl ild_top $(TOP_SYNTH) constraints/ild_top.func.sdc "$(SYNTH_FLAVOURS)" \
	  $(RTL_FILES) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	tclsh tools/box_parameters.tcl $@ ild_tile rtl/ild_tile.sv || { rm -f $@; exit 1; }
	@grep -h 'FLOW-040' $(TOP_SYNTH)/synth.log

synth-tile: $(TILE_SYNTH)/ild_tile.v
synth-top: $(TOP_SYNTH)/ild_top.v

# Equivalence of a tile netlist with its RTL, in functional mode: scan_en held at 0, and scan_out taken
# off both sides. eqcheck refuses paths through links and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below.
EQ_NETLIST ?= $(TILE_SYNTH)/ild_tile.v
EQ_STAGES ?= $(dir $(EQ_NETLIST))stages
EQ_FOLDER = $(realpath $(BUILD))/ild_tile/eqcheck
EQ_LIBS = $(foreach flavour,$(SYNTH_FLAVOURS) SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))

eqcheck-tile:
	test -f $(EQ_NETLIST)
	rm -rf $(EQ_FOLDER) && mkdir -p $(EQ_FOLDER)/in
	gatesyn ref --top ild_tile $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_FOLDER)/in/ref.findings -o $(EQ_FOLDER)/in/ref.v $(RTL_FILES) > $(EQ_FOLDER)/ref.log 2>&1
	tclsh tools/eqcheck/remove_ports.tcl $(EQ_NETLIST) ild_tile scan_out > $(EQ_FOLDER)/in/net.v
	if test -d $(EQ_STAGES); then cp -r $(EQ_STAGES) $(EQ_FOLDER)/in/stages; fi
	sed -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(EQ_LIBS)))|" \
	  -e '$(if $(wildcard $(EQ_STAGES)),s|@HINTS@|in/stages|,/@HINTS@/d)' tools/eqcheck/tile.yaml > $(EQ_FOLDER)/job.yaml
	cd $(EQ_FOLDER) && eqcheck --config job.yaml
	@echo "eqcheck-tile: $(EQ_NETLIST) equals the RTL"

empty :=
space := $(empty) $(empty)
comma := ,

# The tool-neutral name that the rest of the project uses
equiv-tile: eqcheck-tile

.PHONY: synth-tile synth-top eqcheck-tile equiv-tile
FORCE:

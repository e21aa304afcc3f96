# Synthesis of revision 2's patch logic alone (gatesyn)
#
# make rev2-eco-logic   build/rev2/eco_logic/eco_logic.v from eco/fetch_bubbles/eco_logic.sv, with the
#                       settings of synth.tcl; cells.txt there is the patch's own cell count

REV2_ECO_LOGIC ?= $(BUILD)/rev2/eco_logic
REV2_ECO_SOURCES := rtl/ild_clock_gate.sv eco/fetch_bubbles/eco_logic.sv
REV2_ECO_SDC := eco/fetch_bubbles/eco_logic.sdc

$(REV2_ECO_LOGIC)/inputs.sha256: FORCE
	@$(call input_hash,tools/synth.tcl $(REV2_ECO_SOURCES) $(REV2_ECO_SDC),$(SYNTH_FLAVOURS))

$(REV2_ECO_LOGIC)/eco_logic.v: $(REV2_ECO_LOGIC)/inputs.sha256
	gatesyn tools/synth.tcl eco_logic $(REV2_ECO_LOGIC) $(REV2_ECO_SDC) "$(SYNTH_FLAVOURS)" $(REV2_ECO_SOURCES) \
	  > $(REV2_ECO_LOGIC)/synth.log 2>&1 || { tail -20 $(REV2_ECO_LOGIC)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(REV2_ECO_LOGIC)/synth.log

rev2-eco-logic: $(REV2_ECO_LOGIC)/eco_logic.v

.PHONY: rev2-eco-logic

# Version of the layout tool, which the stamps of revision 2's layout stages hold
LAYOUT_TOOL_VERSION = $(shell $(LAYPNR) -version 2>&1 | tail -n 1)

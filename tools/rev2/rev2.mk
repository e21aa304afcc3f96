# Synthesis of revision 2 (gatesyn)
#
# make synth-rev2     build/rev2/synth/ild_top.v from the patched copy of the RTL: the reference for
#                     the equivalence of revision 2's layout

REV2 ?= $(BUILD)/rev2
REV2_SYNTH ?= $(REV2)/synth
REV2_DESIGN ?= $(REV2)/design.json
rev2_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV2_DESIGN)"))["files"]))' 2>/dev/null)

$(REV2_SYNTH)/inputs.sha256: FORCE $(TILE_VIEW) | rev2-sources
	@$(call input_hash,tools/synth.tcl tools/box_parameters.tcl $(REV2_DESIGN) $(rev2_rtl) constraints/ild_top.func.sdc $(TILE_VIEW),$(SYNTH_FLAVOURS))

$(REV2_SYNTH)/ild_top.v: $(REV2_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl ild_top $(REV2_SYNTH) constraints/ild_top.func.sdc "$(SYNTH_FLAVOURS)" \
	  $(rev2_rtl) > $(REV2_SYNTH)/synth.log 2>&1 || { tail -20 $(REV2_SYNTH)/synth.log; exit 1; }
	tclsh tools/box_parameters.tcl $@ ild_tile $(REV2_SOURCES)/rtl/ild_tile.sv || { rm -f $@; exit 1; }
	@grep -h 'FLOW-040' $(REV2_SYNTH)/synth.log

synth-rev2: $(REV2_SYNTH)/ild_top.v

.PHONY: synth-rev2

# make eqcheck-rev2        proves revision 2's synthesized netlist equal to the patched RTL (eqcheck), the
#                          tiles as black boxes compared at their pins, in functional mode with scan_en
#                          held at 0. Both clocks are listed, so crossings and glitches are left to sign-off.
# make eqcheck-rev2-fails  the same with release 1.1's netlist, which must be rejected
# make equiv-rev2          the same as make eqcheck-rev2
REV2_EQ_NETLIST ?= $(REV2_SYNTH)/ild_top.v
REV2_EQ_FOLDER = $(realpath $(BUILD))/rev2/eqcheck

# $(1) netlist, $(2) folder
define rev2_eqcheck
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top ild_top $(addprefix --lib ,$(EQ_LIBS)) --blackbox ild_tile \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(rev2_rtl) > $(2)/ref.log 2>&1 \
	  || { tail -n 5 $(2)/ref.log; exit 1; }
	cp $(1) $(2)/in/net.v
	sed -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(EQ_LIBS)))|" tools/eqcheck/top.yaml > $(2)/job.yaml
endef

eqcheck-rev2: $(REV2_SYNTH)/ild_top.v
	$(call rev2_eqcheck,$(REV2_EQ_NETLIST),$(REV2_EQ_FOLDER))
	cd $(REV2_EQ_FOLDER) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 3 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(REV2_EQ_FOLDER)/eqcheck.out
	@echo "eqcheck-rev2: $(REV2_EQ_NETLIST) equals the patched RTL"

eqcheck-rev2-fails: $(BUILD)/ild_top/synth/ild_top.v | rev2-sources
	$(call rev2_eqcheck,$<,$(REV2_EQ_FOLDER)_fails)
	@status=0; cd $(REV2_EQ_FOLDER)_fails && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' eqcheck.out; then \
	    echo "eqcheck-rev2-fails: rejected: $$(grep -m 1 'Verdict' eqcheck.out)"; \
	  else echo "eqcheck-rev2-fails: not rejected (exit $$status); see $(REV2_EQ_FOLDER)_fails/eqcheck.out"; exit 1; fi

equiv-rev2: eqcheck-rev2

.PHONY: eqcheck-rev2 eqcheck-rev2-fails equiv-rev2

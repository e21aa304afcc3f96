# Equivalence of the top's synthesized netlist with its RTL (eqcheck)
#
# make eqcheck-top         proves build/ild_top/synth/ild_top.v equal to the RTL, the tiles as black boxes
#                          compared at their pins, in functional mode with scan_en held at 0. Both clocks
#                          are listed, so crossings and glitches are left to sign-off.
# make eqcheck-top-fails   the same netlist against a copy of the RTL whose ID reads 32'h494C_4401
#                          (release 1.1's), which must be rejected
# make equiv-top           the same as make eqcheck-top, and make equiv-top-fails as make eqcheck-top-fails

TOP_EQ_NETLIST ?= $(BUILD)/ild_top/synth/ild_top.v
TOP_EQ_FOLDER = $(realpath $(BUILD))/ild_top/eqcheck

# $(1) netlist, $(2) folder, $(3) RTL files
define top_eqcheck
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top ild_top $(addprefix --lib ,$(EQ_LIBS)) --blackbox ild_tile \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
	  || { tail -n 5 $(2)/ref.log; exit 1; }
	cp $(1) $(2)/in/net.v
	sed -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(EQ_LIBS)))|" tools/eqcheck/top.yaml > $(2)/job.yaml
endef

eqcheck-top: $(TOP_EQ_NETLIST)
	mkdir -p $(BUILD)/ild_top
	$(call top_eqcheck,$(TOP_EQ_NETLIST),$(TOP_EQ_FOLDER),$(RTL_FILES))
	cd $(TOP_EQ_FOLDER) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 3 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(TOP_EQ_FOLDER)/eqcheck.out
	@echo "eqcheck-top: $(TOP_EQ_NETLIST) equals the RTL"

# The wrong RTL: the register file with release 1.1's ID, the other files as they are
TOP_EQ_WRONG = $(TOP_EQ_FOLDER)_fails_rtl
eqcheck-top-fails: $(TOP_EQ_NETLIST)
	rm -rf $(TOP_EQ_WRONG) && mkdir -p $(TOP_EQ_WRONG)
	sed "s/32'h494C_4402/32'h494C_4401/" rtl/ild_regs.sv > $(TOP_EQ_WRONG)/ild_regs.sv
	@! cmp -s rtl/ild_regs.sv $(TOP_EQ_WRONG)/ild_regs.sv || { echo "eqcheck-top-fails: the ID was not found in rtl/ild_regs.sv"; exit 1; }
	$(call top_eqcheck,$(TOP_EQ_NETLIST),$(TOP_EQ_FOLDER)_fails,$(patsubst rtl/ild_regs.sv,$(TOP_EQ_WRONG)/ild_regs.sv,$(RTL_FILES)))
	@status=0; cd $(TOP_EQ_FOLDER)_fails && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' eqcheck.out; then \
	    echo "eqcheck-top-fails: rejected: $$(grep -m 1 'Verdict' eqcheck.out)"; \
	  else echo "eqcheck-top-fails: not rejected (exit $$status); see $(TOP_EQ_FOLDER)_fails/eqcheck.out"; exit 1; fi

equiv-top: eqcheck-top
equiv-top-fails: eqcheck-top-fails

.PHONY: eqcheck-top eqcheck-top-fails equiv-top equiv-top-fails

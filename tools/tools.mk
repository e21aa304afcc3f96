# Tool command lines that other fragments use, and the check that the tools are installed
#
# make tools-check   every tool the checks use is on PATH, with the ASAP7 platform of the flow

BENCH_SIM_RUN = poppy sim -f $(1) --top $(2) $(3)

TOOLS_NEEDED := signoff gatesyn laypnr eqcheck poppy verilator yosys openroad klayout sta python3 objdump gcc

tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@test -d $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 || { echo "tools-check: no ASAP7 platform in the flow"; exit 1; }
	@echo "tools-check: $(words $(TOOLS_NEEDED)) tools found"; gatesyn --version | head -n 1; laypnr -version 2>&1 | tail -n 1; \
	  eqcheck --version | head -n 1; poppy --version | head -n 1

.PHONY: tools-check

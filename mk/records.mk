# make hold-buffers   the top's hold buffers by class (start, end and region) after the tree step, the
#                     global route and the routed ECOs, in build/records/

RECORDS = $(BUILD)/records
HOLD_STAGES := 4_cts 5_1_grt 6_final

hold-buffers:
	@$(call check_need,$(TILE_RESULTS)/ild_tile.lef)
	mkdir -p $(RECORDS)
	@$(foreach stage,$(HOLD_STAGES),$(call stage_def,$(TOP_RESULTS),$(TOP_FLOW),$(stage)) && \
	  HOLD_LEFS="$(CHECK_TOP_LEFS)" HOLD_DEF=$(TOP_RESULTS)/$(stage).odb.def openroad -exit -no_splash scripts/hold_buffers.tcl \
	  > $(RECORDS)/hold_buffers.$(stage).log 2>&1 || { tail -n 3 $(RECORDS)/hold_buffers.$(stage).log; exit 1; }; \
	  { echo "$(stage)"; sed -n '/^hold buffers:/,$$p' $(RECORDS)/hold_buffers.$(stage).log; } | tee $(RECORDS)/hold_buffers.$(stage).txt;)

.PHONY: hold-buffers

# make column-latency   clock latency of the eight tile columns, late at SS, after the tree step (wires
#                       estimated from the placement) and on the routed top, in build/records/
COLUMN_STAGES := 4_cts 6_final

column-latency:
	@$(call check_need,$(TILE_RESULTS)/ild_tile.lef $(TILE_RESULTS)/ild_tile_slow.lib)
	mkdir -p $(RECORDS)
	@$(foreach stage,$(COLUMN_STAGES),$(call stage_def,$(TOP_RESULTS),$(TOP_FLOW),$(stage)) && \
	  COLUMN_LEFS="$(CHECK_TOP_LEFS)" COLUMN_DEF=$(TOP_RESULTS)/$(stage).odb.def \
	  COLUMN_LIBS="$(call corner_libs,SS) $(TILE_RESULTS)/ild_tile_slow.lib" COLUMN_SDC="$(call mode_sdc,func)" \
	  COLUMN_SPEF=$(wildcard $(TOP_RESULTS)/$(stage).spef) COLUMN_RC=$(ASAP7_PLATFORM)/setRC.tcl \
	  COLUMN_TABLE=$(RECORDS)/column_latency.$(stage).txt $(CHECK_TIMER) scripts/column_latency.tcl \
	  > $(RECORDS)/column_latency.$(stage).log 2>&1 || { tail -n 3 $(RECORDS)/column_latency.$(stage).log; exit 1; }; \
	  echo "$(stage), late at SS (ps)"; cat $(RECORDS)/column_latency.$(stage).txt;)

.PHONY: column-latency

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

# make lef-pins LEF_PINS_OLD=FILE   the top's LEF view against an earlier release's (FILE): outline, supply
#                                   pins, and every signal pin's shapes and order along its edge
# make lef-pins-fails LEF_PINS_OLD=FILE   the same against a copy of FILE with one north pin moved
LEF_PINS_OLD ?=
LEF_PINS = python3 scripts/lef_pins.py --macro ild_top

lef-pins:
	@test -n "$(LEF_PINS_OLD)" || { echo "$@: give LEF_PINS_OLD, the earlier release's ild_top.lef"; exit 1; }
	@$(call check_need,$(LEF_PINS_OLD) $(TOP_RESULTS)/ild_top.lef)
	mkdir -p $(RECORDS)
	$(LEF_PINS) $(LEF_PINS_OLD) $(TOP_RESULTS)/ild_top.lef | tee $(RECORDS)/lef_pins.txt; exit $${PIPESTATUS[0]}

lef-pins-fails:
	@$(call check_need,$(LEF_PINS_OLD))
	mkdir -p $(RECORDS)/fails
	awk '/^  PIN / && !done && $$2 !~ /^VDD|^VSS/ {pin = 1} pin && /^ *RECT / && !done {$$2 = $$2 + 0.048; $$4 = $$4 + 0.048; done = 1} {print}' \
	  $(LEF_PINS_OLD) > $(RECORDS)/fails/moved.lef
	! cmp -s $(LEF_PINS_OLD) $(RECORDS)/fails/moved.lef
	@$(call expect_failure,$(LEF_PINS) $(LEF_PINS_OLD) $(RECORDS)/fails/moved.lef,$(RECORDS)/fails/moved.log,^lef pins: FAIL)

.PHONY: lef-pins lef-pins-fails

# make clock-picture   the top's clock trunk and tree on the routed top, build/records/clock.png
RECORD_CELL_LEFS = $(foreach flavour,L R SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

clock-picture: check-defs-top
	@$(call check_need,$(TILE_RESULTS)/ild_tile.lef)
	mkdir -p $(RECORDS)
	python3 scripts/clock_picture.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(RECORD_CELL_LEFS) $(TILE_RESULTS)/ild_tile.lef) \
	  --png $(RECORDS)/clock.png --scale 3.5 --title "ild_top $(CHECK_TOP_STAGE): clock trunk (red), the tree step's buffers (blue), tile clock pins (black)"

.PHONY: clock-picture

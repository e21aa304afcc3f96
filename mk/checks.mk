# make checks          scan shift, four-state start, flat timing, SLVT share, power and IR maps of the layout,
#                      and the proofs of the surviving mutants
# make checks-fails    each of them on a broken input, which it must reject
# make scan-shift, xcheck, flat-timing, slvt-share, power-compare, ir-maps, strap-widths, and each with -fails
# make virus-toggles   toggle rates of each tile and the band, virus against workload (not in make checks)
# make virus-activity  the virus run's activity as SAIF, a hand-off view (make views runs it)
# make scan-shift-tile, power-tile, ir-maps-tile   the tile's part alone, before the top is laid out
# make ir-maps-placed  the top's IR maps and via stack currents at placement, with the tile at its final stage
#
# The checks read stage CHECK_STAGE of both levels where the layout flow left it (CHECK_TOP_STAGE gives
# the top another one), and the top's sign-off report where a whole run has been made. They never start
# the flow: a missing input stops a check with a message. make -k runs every check past the first that
# fails.

CHECK_STAGE ?= 6_final
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECKS_OUT ?= $(BUILD)/checks
CHECK_PERIOD_NS ?= 1.111
FLOW_HOME ?= /opt/orfs/flow
TILE_RESULTS ?= $(abspath $(BUILD)/ild_tile/pnr/results/asap7/ild_tile/base)
TOP_RESULTS ?= $(abspath $(BUILD)/ild_top/pnr/results/asap7/ild_top/base)

# Inputs
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_TOP_LEFS = $(CHECK_LEFS) $(TILE_RESULTS)/ild_tile.lef
CHECK_TILE_DEF = $(TILE_RESULTS)/$(CHECK_STAGE).odb.def
CHECK_TOP_DEF = $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb.def
CHECK_TILE_SPEF ?= $(TILE_RESULTS)/$(CHECK_STAGE).spef
CHECK_TOP_SPEF ?= $(TOP_RESULTS)/$(CHECK_TOP_STAGE).spef
CHECK_SIGNOFF_REPORT ?= $(BUILD)/signoff/ild_top/report.json
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CHECK_VOLTS := $(shell sed -n 's/^export TC_VOLTAGE *= *//p' $(ASAP7_PLATFORM)/config.mk)
CHECK_NETLISTS = $(CHECKS_OUT)/netlists

corner_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT,\
  $(firstword $(sort $(wildcard $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_*.lib*)))))

check_need = for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

check_tools = test -n '$(value CHECK_SIMULATOR)' -a -n '$(value CHECK_TIMER)' \
  || { echo "$@: the checks' simulator and timer are not defined in tools/"; exit 1; }

# A run that must be rejected: exit 1, and the expected line in its log
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; \
  if [ $$status -eq 1 ] && grep -q '$(3)' $(2); then echo "$@: rejected: $$(grep -m 1 '$(3)' $(2))"; \
  else echo "$@: not rejected (exit $$status); see $(2)"; exit 1; fi

# DEF and netlist of each level
# A DEF older than its database is written again by the flow's own target, which runs nothing else.
stage_def = test -f $(1)/$(3).odb -o -f $(1)/$(3).odb.def \
    || { echo "$@: $(1)/$(3).odb is missing: the layout has not reached $(3)"; exit 1; }; \
  test ! $(1)/$(3).odb -nt $(1)/$(3).odb.def || $(2) NUM_CORES=$(CHECK_THREADS) $(3).odb.def
stage_netlist = mkdir -p $(CHECK_NETLISTS) && NETLIST_LEFS="$(2)" NETLIST_DEF=$(3) NETLIST_FILE=$(CHECK_NETLISTS)/$(1).v \
  openroad -exit -no_splash scripts/def_netlist.tcl > $(CHECK_NETLISTS)/$(1).log 2>&1 \
  || { tail -n 5 $(CHECK_NETLISTS)/$(1).log; exit 1; }

check-defs-tile:
	@$(call stage_def,$(TILE_RESULTS),$(TILE_FLOW),$(CHECK_STAGE))

check-defs-top:
	@$(call stage_def,$(TOP_RESULTS),$(TOP_FLOW),$(CHECK_TOP_STAGE))

check-netlists-tile: check-defs-tile
	$(call stage_netlist,ild_tile,$(CHECK_LEFS),$(CHECK_TILE_DEF))

check-netlists-top: check-defs-top
	@$(call check_need,$(TILE_RESULTS)/ild_tile.lef)
	$(call stage_netlist,ild_top,$(CHECK_TOP_LEFS),$(CHECK_TOP_DEF))

# Estimated parasitics of a placed top
# A placement stage has no SPEF of its own, so its wires are estimated from the placement with the
# platform's layer values. The SPEF is written again on every run, since the databases are no
# prerequisites here: the checks never start the flow.
CHECK_TOP_ESTIMATED = $(if $(filter 3_%,$(CHECK_TOP_STAGE)),$(CHECK_TOP_SPEF))
ESTIMATE_LIBS = $(call corner_libs,TT) $(TILE_RESULTS)/ild_tile_typical.lib
ESTIMATE_LOG = $(CHECK_NETLISTS)/ild_top.spef.log

ifneq ($(CHECK_TOP_ESTIMATED),)
$(CHECK_TOP_ESTIMATED): check-defs-top
	@$(call check_need,$(CHECK_TOP_LEFS) $(CHECK_TOP_DEF) $(ESTIMATE_LIBS))
	mkdir -p $(CHECK_NETLISTS)
	rm -f $@
	SPEF_LEFS="$(CHECK_TOP_LEFS)" SPEF_DEF=$(CHECK_TOP_DEF) SPEF_LIBS="$(ESTIMATE_LIBS)" SPEF_RC=$(ASAP7_PLATFORM)/setRC.tcl \
	  SPEF_FILE=$@.partial openroad -exit -no_splash scripts/placed_spef.tcl > $(ESTIMATE_LOG) 2>&1 \
	  || { tail -n 5 $(ESTIMATE_LOG); exit 1; }
	@grep -q '^\*D_NET' $@.partial || { echo "$@: the estimate holds no net; see $(ESTIMATE_LOG)"; exit 1; }
	mv $@.partial $@
endif

# Cell models for simulation
# Liberty gives the clock gates as a state table, which the reader leaves out, so every drive and
# flavour of ICG takes the project's own model of ICGx1.
CHECK_MODELS := $(CHECKS_OUT)/models/cells.v $(CHECKS_OUT)/models/clock_gates.v tests/models/ICGx1_ASAP7_75t_R.v
CHECK_SEQUENTIAL_LIBS = $(foreach lib,$(call corner_libs,TT),$(if $(findstring _SEQ_,$(lib)),$(lib)))

$(CHECKS_OUT)/models/cells.v:
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(call corner_libs,TT),read_liberty -ignore_miss_func -ignore_miss_dir $(lib); )write_verilog -noattr $@'

$(CHECKS_OUT)/models/clock_gates.v:
	mkdir -p $(@D)
	@for cell in $$(sed -n 's/^ *cell (\(ICG[^)]*\)).*/\1/p' $(CHECK_SEQUENTIAL_LIBS) | grep -v '^ICGx1_ASAP7_75t_R$$'); do \
	  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' $$cell; \
	done > $@

# Liberty for the timer
# OpenSTA takes the clock gates' unconditional arc away where a case analysis holds ENA or SE at 1, as
# the shift mode does, and would leave their registers untimed. The copies drop the condition of the arc
# that applies then, so it stands for every state.
$(CHECKS_OUT)/liberty/%.done:
	mkdir -p $(CHECKS_OUT)/liberty/$*
	@for lib in $(call corner_libs,$*); do \
	  name=$$(basename $$lib .gz); \
	  { case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac; } | sed '/when : "(ENA) + (!ENA \* SE)";/d' \
	    > $(CHECKS_OUT)/liberty/$*/$$name; \
	done
	touch $@

# Scan shift through every chain
SCAN = python3 scripts/scan_shift.py --simulator '$(CHECK_SIMULATOR)' $(addprefix --cells ,$(CHECK_MODELS))
SCAN_FAILS = $(CHECKS_OUT)/scan/fails

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: check-netlists-tile $(CHECK_MODELS)
	@$(check_tools)
	$(SCAN) --top ild_tile --netlist $(CHECK_NETLISTS)/ild_tile.v --work $(CHECKS_OUT)/scan/ild_tile

scan-shift-top: check-netlists-tile check-netlists-top $(CHECK_MODELS)
	@$(check_tools)
	$(SCAN) --top ild_top --netlist $(CHECK_NETLISTS)/ild_top.v --netlist $(CHECK_NETLISTS)/ild_tile.v \
	  --work $(CHECKS_OUT)/scan/ild_top

# The first scan flop of the tile loses its scan input, which the netlist trace finds, or its scan
# enable, which only the shift itself shows
scan-shift-fails: check-netlists-tile $(CHECK_MODELS)
	@$(check_tools)
	mkdir -p $(SCAN_FAILS)
	awk -v zero="1'b0" '/^ *SDFH/ {flop = 1} flop && !cut && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(" zero ")"); cut = 1} {print}' \
	  $(CHECK_NETLISTS)/ild_tile.v > $(SCAN_FAILS)/scan_input.v
	awk -v zero="1'b0" '/^ *SDFH/ {flop = 1} flop && !cut && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(" zero ")"); cut = 1} {print}' \
	  $(CHECK_NETLISTS)/ild_tile.v > $(SCAN_FAILS)/scan_enable.v
	! cmp -s $(CHECK_NETLISTS)/ild_tile.v $(SCAN_FAILS)/scan_input.v
	! cmp -s $(CHECK_NETLISTS)/ild_tile.v $(SCAN_FAILS)/scan_enable.v
	@$(call expect_failure,$(SCAN) --top ild_tile --netlist $(SCAN_FAILS)/scan_input.v --work $(SCAN_FAILS)/scan_input,\
	  $(SCAN_FAILS)/scan_input.log,^FAIL)
	@$(call expect_failure,$(SCAN) --top ild_tile --netlist $(SCAN_FAILS)/scan_enable.v --work $(SCAN_FAILS)/scan_enable,\
	  $(SCAN_FAILS)/scan_enable.log,^FAIL chain)

# Four-state start of the RTL
XCHECK = $(CHECKS_OUT)/xcheck
XCHECK_BENCH = tests/xcheck/ild_xcheck_tb.sv
# ID that the check reads back after reset
XCHECK_ID ?= 494C4402

xcheck:
	@$(check_tools)
	mkdir -p $(XCHECK)
	printf '%s\n' tests/models/ICGx1_ASAP7_75t_R.v $(CHECK_RTL) $(XCHECK_BENCH) > $(XCHECK)/files.f
	@status=0; $(CHECK_SIMULATOR) -f $(XCHECK)/files.f --top ild_xcheck_tb +id=$(XCHECK_ID) > $(XCHECK)/run.log 2>&1 || status=$$?; \
	  grep -v -i warning $(XCHECK)/run.log | tail -n 3; \
	  if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK)/run.log; then echo "xcheck: PASS"; \
	  else echo "xcheck: FAIL (exit $$status); see $(XCHECK)/run.log"; exit 1; fi

# A copy of the RTL whose fetch_ready keeps its unknown value through reset
xcheck-fails:
	@$(check_tools)
	rm -rf $(XCHECK)/fails && mkdir -p $(XCHECK)/fails/rtl
	cp $(CHECK_RTL) $(XCHECK)/fails/rtl/
	sed -i "s/fetch_ready <= 1'b0;/fetch_ready <= fetch_ready;/" $(XCHECK)/fails/rtl/ild_input.sv
	! cmp -s rtl/ild_input.sv $(XCHECK)/fails/rtl/ild_input.sv
	printf '%s\n' tests/models/ICGx1_ASAP7_75t_R.v $(addprefix $(XCHECK)/fails/rtl/,$(notdir $(CHECK_RTL))) \
	  $(XCHECK_BENCH) > $(XCHECK)/fails/files.f
	@$(call expect_failure,$(CHECK_SIMULATOR) -f $(XCHECK)/fails/files.f --top ild_xcheck_tb +id=$(XCHECK_ID),$(XCHECK)/fails/run.log,fetch_ready = x)

# Flat timing of every mode and corner
# The modes and their constraints are sign-off's, from the top's configuration.
FLAT = $(CHECKS_OUT)/flat
FLAT_CLOCK_TREE = $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),0,1)
FLAT_CORNERS := slow:SS typical:TT fast:FF
CHECK_MODES := $(shell python3 -c 'import tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open("signoff/ild_top.toml", "rb"))["mode"]))' 2>/dev/null)
mode_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(mode["sdc"] for mode in tomllib.load(open("signoff/ild_top.toml", "rb"))["mode"] if mode["name"] == sys.argv[1])))' $(1) 2>/dev/null)
flat_run = FLAT_LIBS="$$(echo $(CHECKS_OUT)/liberty/$(3)/*.lib)" \
  FLAT_NETLISTS="$(CHECK_NETLISTS)/ild_tile.v $(CHECK_NETLISTS)/ild_top.v" FLAT_TOP=ild_top FLAT_BLOCK=ild_tile \
  FLAT_BLOCK_SPEF=$(CHECK_TILE_SPEF) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SDC="$(4)" FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_SKEW_CLOCK=clk FLAT_SKEW_LIMIT=100 FLAT_PATHS=$(FLAT)/$(5).paths \
  $(CHECK_TIMER) scripts/flat_timing.tcl
flat_step = status=0; $(call flat_run,$(1),$(2),$(3),$(call mode_sdc,$(1)),$(1).$(2)) > $(FLAT)/$(1).$(2).log 2>&1 || status=$$?; \
  grep -h -e '^FLAT' -e '^  earliest' -e 'cannot run' $(FLAT)/$(1).$(2).log || echo "$(1) $(2): no result; see $(FLAT)/$(1).$(2).log"; \
  [ $$status -eq 0 ] || failed=1;

flat-timing: check-netlists-tile check-netlists-top $(foreach corner,SS TT FF,$(CHECKS_OUT)/liberty/$(corner).done)
	@$(check_tools)
	@test -n "$(CHECK_MODES)" || { echo "$@: signoff/ild_top.toml gives no mode"; exit 1; }
	@$(call check_need,$(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF))
	mkdir -p $(FLAT)
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_step,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))) \
	if [ $$failed -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

# The functional clock cut to half its period
flat-timing-fails: check-netlists-tile check-netlists-top $(CHECKS_OUT)/liberty/SS.done
	@$(check_tools)
	@$(call check_need,$(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF))
	mkdir -p $(FLAT)/fails
	sed 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 555 /' constraints/ild_top.func.sdc \
	  > $(FLAT)/fails/half_period.sdc
	! cmp -s constraints/ild_top.func.sdc $(FLAT)/fails/half_period.sdc
	@$(call expect_failure,$(call flat_run,func,slow,SS,$(FLAT)/fails/half_period.sdc $(filter-out constraints/ild_top.func.sdc,\
	  $(call mode_sdc,func)),fails/half_period),$(FLAT)/fails/half_period.log,^FLAT.*FAIL setup)

# SLVT share of the whole design
slvt-share: check-defs-tile check-defs-top
	python3 scripts/slvt_share.py --top $(CHECK_TOP_DEF) --tile $(CHECK_TILE_DEF)

# A tile whose RVT cells are all SLVT
slvt-share-fails: check-defs-tile check-defs-top
	mkdir -p $(CHECKS_OUT)/slvt
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_DEF) > $(CHECKS_OUT)/slvt/rvt_as_slvt.def
	@$(call expect_failure,python3 scripts/slvt_share.py --top $(CHECK_TOP_DEF) --tile $(CHECKS_OUT)/slvt/rvt_as_slvt.def,\
	  $(CHECKS_OUT)/slvt/rvt_as_slvt.log,^slvt share: FAIL)

# Power of the virus against the workload
# Each level is simulated as a netlist under the top's testbench, the rest as RTL, and the timer reports
# the power of every cell at the typical corner from that activity and the level's parasitics. The tile's
# run counts for every copy. The activity is the stream's alone, from the first fetch handshake to the
# last decode handshake, because the bench spends most of a short run in reset and reading counters.
POWER = $(CHECKS_OUT)/power
CHECK_BENCH = tb/ild_tb_pkg.sv tb/ild_tb.sv tests/power/ild_power_tb.sv
CHECK_TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ild_tile.json"))["files"]))' 2>/dev/null)
POWER_TILE_FILES = $(CHECK_MODELS) $(filter-out %/ild_tile.sv,$(CHECK_RTL)) $(CHECK_NETLISTS)/ild_tile.v $(CHECK_BENCH)
POWER_TOP_FILES = $(CHECK_MODELS) $(CHECK_TILE_RTL) $(CHECK_NETLISTS)/ild_top.v $(CHECK_BENCH)

# $(1) level, $(2) its tile's view at the top, $(3) its netlist, $(4) parasitics, $(5) scope, $(6) simulator options
power_level = mkdir -p $(POWER) && printf '%s\n' $(POWER_$(1)_FILES) > $(POWER)/$(1).files.f && \
  for run in workload virus; do \
    echo "power: $$run run, $(1) as its netlist"; \
    $(CHECK_SIMULATOR) -f $(POWER)/$(1).files.f --top ild_power_tb $(6) +test=$$run +period_ns=$(CHECK_PERIOD_NS) \
      +vcd=$(POWER)/$$run.$(1).vcd > $(POWER)/$$run.$(1).sim.log 2>&1; \
    [ "$$(grep -v -i warning $(POWER)/$$run.$(1).sim.log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ] \
      || { echo "power: the $$run run fails with the $(1) as its netlist; see $(POWER)/$$run.$(1).sim.log"; exit 1; }; \
    python3 scripts/vcd_window.py $(POWER)/$$run.$(1).vcd --vcd-out $(POWER)/$$run.$(1).window.vcd || exit 1; \
    rm -f $(POWER)/$$run.$(1).vcd; \
    POWER_LIBS="$(call corner_libs,TT) $(2)" POWER_NETLIST=$(CHECK_NETLISTS)/$(3).v POWER_TOP=$(3) POWER_SPEF=$(4) \
      POWER_SDC=constraints/$(3).func.sdc POWER_VCD=$(POWER)/$$run.$(1).window.vcd POWER_SCOPE=$(5) POWER_BLOCK=ild_tile \
      POWER_INSTANCES=$(POWER)/$$run.$(1).instances $(CHECK_TIMER) scripts/power.tcl > $(POWER)/$$run.$(1).log 2>&1 \
      || { tail -n 5 $(POWER)/$$run.$(1).log; exit 1; }; \
    grep -A 10 '^Group' $(POWER)/$$run.$(1).log | grep '^Total'; \
  done

power-tile: check-netlists-tile $(CHECK_MODELS)
	@$(check_tools)
	@$(call check_need,$(CHECK_TILE_SPEF))
	@$(call power_level,TILE,,ild_tile,$(CHECK_TILE_SPEF),ild_power_tb/bench/dut/u_tile0,-DPOWER_TILE)

power-top: check-netlists-top $(CHECK_MODELS) $(CHECK_TOP_ESTIMATED)
	@$(check_tools)
	@$(call check_need,$(CHECK_TOP_SPEF) $(TILE_RESULTS)/ild_tile_typical.lib)
	@$(call power_level,TOP,$(TILE_RESULTS)/ild_tile_typical.lib,ild_top,$(CHECK_TOP_SPEF),ild_power_tb/bench/dut,)

power-compare: power-tile power-top
	python3 scripts/power_compare.py --workload $(POWER)/workload.TILE $(POWER)/workload.TOP \
	  --virus $(POWER)/virus.TILE $(POWER)/virus.TOP --signoff $(CHECK_SIGNOFF_REPORT)

# The two runs given the wrong way round
power-compare-fails: power-tile power-top
	@$(call expect_failure,python3 scripts/power_compare.py --workload $(POWER)/virus.TILE $(POWER)/virus.TOP \
	  --virus $(POWER)/workload.TILE $(POWER)/workload.TOP,$(POWER)/swapped.log,^power compare: FAIL)

# Toggle rates of each tile and the band, virus against workload
# They are read from the power runs' streams: the top's run has every tile as RTL, the tile's run has
# tile 0 as its netlist.
TOGGLES = python3 scripts/toggle_rates.py --top-netlist $(CHECK_NETLISTS)/ild_top.v \
  --tile-netlist $(CHECK_NETLISTS)/ild_tile.v --decoder $(filter %/ild_decoder.sv,$(CHECK_TILE_RTL))

virus-toggles: power-tile power-top
	$(TOGGLES) --virus $(POWER)/virus.TOP.window.vcd --workload $(POWER)/workload.TOP.window.vcd \
	  --tile-virus $(POWER)/virus.TILE.window.vcd --tile-workload $(POWER)/workload.TILE.window.vcd | tee $(POWER)/toggles.txt; \
	  exit $${PIPESTATUS[0]}

# The two runs given the wrong way round
virus-toggles-fails: power-tile power-top
	@$(call expect_failure,$(TOGGLES) --virus $(POWER)/workload.TOP.window.vcd --workload $(POWER)/virus.TOP.window.vcd,\
	  $(POWER)/toggles_swapped.log,^toggle rates: FAIL)

# Virus activity for the hand-off, with the top and every tile as their netlists
# The simulator writes no SAIF, so the stream of its VCD is written as one, rooted at ild_top. The timer
# then reads the SAIF onto the whole netlist with the parasitics of both levels.
ACTIVITY = $(CHECKS_OUT)/activity
ACTIVITY_SAIF = $(VIEWS)/activity/ild_top.virus.saif
ACTIVITY_FILES = $(CHECK_MODELS) $(CHECK_NETLISTS)/ild_tile.v $(CHECK_NETLISTS)/ild_top.v $(CHECK_BENCH)

# $(1) SAIF, $(2) timer's log
activity_power = POWER_LIBS="$(call corner_libs,TT)" POWER_NETLIST="$(CHECK_NETLISTS)/ild_tile.v $(CHECK_NETLISTS)/ild_top.v" \
  POWER_TOP=ild_top POWER_SPEF=$(CHECK_TOP_SPEF) POWER_BLOCK_SPEF=$(CHECK_TILE_SPEF) POWER_SDC=constraints/ild_top.func.sdc \
  POWER_SAIF=$(1) POWER_SCOPE=ild_top POWER_BLOCK=ild_tile POWER_INSTANCES=$(2:.log=.instances) \
  $(CHECK_TIMER) scripts/power.tcl > $(2) 2>&1 || { tail -n 5 $(2); exit 1; }

virus-activity: check-netlists-tile check-netlists-top $(CHECK_MODELS)
	@$(check_tools)
	@$(call check_need,$(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))
	mkdir -p $(ACTIVITY) $(dir $(ACTIVITY_SAIF))
	printf '%s\n' $(ACTIVITY_FILES) > $(ACTIVITY)/files.f
	$(CHECK_SIMULATOR) -f $(ACTIVITY)/files.f --top ild_power_tb +test=virus +period_ns=$(CHECK_PERIOD_NS) \
	  +vcd=$(ACTIVITY)/virus.vcd > $(ACTIVITY)/virus.sim.log 2>&1; \
	  [ "$$(grep -v -i warning $(ACTIVITY)/virus.sim.log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "$@: the virus run fails with both levels as netlists; see $(ACTIVITY)/virus.sim.log"; exit 1; }
	rm -f $(ACTIVITY_SAIF)
	python3 scripts/vcd_window.py $(ACTIVITY)/virus.vcd --saif-out $(ACTIVITY_SAIF) --root ild_top
	rm -f $(ACTIVITY)/virus.vcd
	@$(call activity_power,$(ACTIVITY_SAIF),$(ACTIVITY)/virus.log)
	python3 scripts/virus_activity.py --saif $(ACTIVITY_SAIF) --log $(ACTIVITY)/virus.log

# The SAIF with tile 3 under another name, so that its cells find no activity
virus-activity-fails: virus-activity
	mkdir -p $(ACTIVITY)/fails
	sed 's/^\( *(INSTANCE \)u_tile3$$/\1u_tile3_renamed/' $(ACTIVITY_SAIF) > $(ACTIVITY)/fails/tile3_renamed.saif
	! cmp -s $(ACTIVITY_SAIF) $(ACTIVITY)/fails/tile3_renamed.saif
	@$(call activity_power,$(ACTIVITY)/fails/tile3_renamed.saif,$(ACTIVITY)/fails/tile3_renamed.log)
	@$(call expect_failure,python3 scripts/virus_activity.py --saif $(ACTIVITY)/fails/tile3_renamed.saif \
	  --log $(ACTIVITY)/fails/tile3_renamed.log,$(ACTIVITY)/fails/judge.log,^virus activity: FAIL)

.PHONY: virus-toggles virus-toggles-fails virus-activity virus-activity-fails

# IR maps at 1.25 times the virus load
IR = $(CHECKS_OUT)/ir
IR_SCALE := 1.25
ir_run = mkdir -p $(dir $(IR)/$(1)) && IR_LEFS="$(2)" IR_DEF=$(3) IR_POWER=$(POWER)/virus.$(4).instances IR_BLOCK=ild_tile \
  IR_BLOCK_POWER=$(5) IR_SCALE=$(7) IR_VOLTS=$(CHECK_VOLTS) IR_SOURCES=$(6) \
  IR_OUT=$(IR)/$(1)$(if $(IR_CURRENTS), IR_CURRENTS=$(IR_CURRENTS)) openroad -exit -no_splash scripts/ir_map.tcl \
  > $(IR)/$(1).log 2>&1 || { tail -n 5 $(IR)/$(1).log; exit 1; }
ir_judge = python3 scripts/ir_map.py --level $(2) --limits signoff/$(1).limits.toml --volts $(CHECK_VOLTS) --scale $(3) \
  $(IR)/$(4).VDD.csv $(IR)/$(4).VSS.csv

# Picture and worst spots of a level, drawn against its share at IR_SCALE: $(1) level, $(2) DEF, $(3) LEFs,
# $(4) power run, $(5) more options. The judge's lines and the spots go to $(IR)/LEVEL.txt.
ir_limit = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"] * float(sys.argv[2]))' \
  signoff/$(1).limits.toml $(IR_SCALE) 2>/dev/null)
ir_picture = python3 scripts/ir_picture.py --def $(2) $(addprefix --lef ,$(3)) --volts $(CHECK_VOLTS) \
  --limit-pct $(call ir_limit,$(1)) --power $(POWER)/virus.$(4).instances --title '$(1) at $(IR_SCALE) times the virus load, ' \
  --png $(IR)/$(1).png $(5) $(IR)/$(1).VDD.csv $(IR)/$(1).VSS.csv >> $(IR)/$(1).txt
ir_report = status=0; $(call ir_judge,$(1),$(2),$(IR_SCALE),$(1)) > $(IR)/$(1).txt || status=$$?; \
  if [ $$status -ne 2 ]; then $(3) || status=2; fi; cat $(IR)/$(1).txt; exit $$status

ir-maps: ir-maps-tile ir-maps-top

ir-maps-tile: power-tile
	@$(call ir_run,ild_tile,$(CHECK_LEFS),$(CHECK_TILE_DEF),TILE,,,$(IR_SCALE))
	@$(call ir_report,ild_tile,tile,$(call ir_picture,ild_tile,$(CHECK_TILE_DEF),$(CHECK_LEFS),TILE,--radius 5 --scale 9))

ir-maps-top: power-tile power-top
	@$(call ir_run,ild_top,$(CHECK_TOP_LEFS),$(CHECK_TOP_DEF),TOP,$(POWER)/virus.TILE.instances,signoff/ild_top.toml,$(IR_SCALE))
	@$(call ir_report,ild_top,top,$(call ir_picture,ild_top,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),TOP,--sources signoff/ild_top.toml))

# The placed top, with the current of every via stack from the M2 rails to the M5 straps
# The limit is the worst stack of release 1.1's placed top at the same load (0.0904 mA, VSS, in the
# band), measured with release 1.1's netlist and bench. A placed top reads high, since without a tree
# each clock gate drives its whole net from one spot: release 1.1's routed top gives 0.0507 mA.
IR_PLACED_STAGE ?= 3_place
IR_PLACED_OUT = $(BUILD)/checks_placed
VIA_LIMIT_MA ?= 0.0904
VIA_CURRENT = python3 scripts/via_current.py --def $(TOP_RESULTS)/$(IR_PLACED_STAGE).odb.def \
  --tile-lef $(TILE_RESULTS)/ild_tile.lef $(if $(VIA_LIMIT_MA),--limit-ma $(VIA_LIMIT_MA))

# The stacks are reported even where the drop is over its limit, and the current files of an earlier run
# are removed first, so that a run that stops early cannot be reported from them.
ir-maps-placed:
	mkdir -p $(IR_PLACED_OUT)/ir
	rm -f $(IR_PLACED_OUT)/ir/ild_top.VDD.current.csv $(IR_PLACED_OUT)/ir/ild_top.VSS.current.csv
	@status=0; $(MAKE) --no-print-directory ir-maps-top CHECK_TOP_STAGE=$(IR_PLACED_STAGE) CHECKS_OUT=$(IR_PLACED_OUT) \
	  IR_CURRENTS=1 || status=$$?; \
	$(VIA_CURRENT) $(IR_PLACED_OUT)/ir/ild_top.VDD.current.csv $(IR_PLACED_OUT)/ir/ild_top.VSS.current.csv \
	  | tee $(IR_PLACED_OUT)/ir/ild_top.vias.txt; vias=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] || { echo "$@: the IR maps of the top at $(IR_PLACED_STAGE) fail"; exit 1; }; exit $$vias

# Widths of the top's straps and non-default rules against the layers' width tables
STRAPS = $(CHECKS_OUT)/straps
STRAP_WIDTHS = python3 scripts/strap_widths.py --lef $(firstword $(CHECK_LEFS))

strap-widths: check-defs-top
	$(STRAP_WIDTHS) --def $(CHECK_TOP_DEF)

# A copy of the top's DEF with its 0.216 um M5 straps drawn 0.24 um wide
strap-widths-fails: check-defs-top
	mkdir -p $(STRAPS)
	sed 's/\(NEW M5\) 216 /\1 240 /' $(CHECK_TOP_DEF) > $(STRAPS)/m5_240.def
	! cmp -s $(CHECK_TOP_DEF) $(STRAPS)/m5_240.def
	@$(call expect_failure,$(STRAP_WIDTHS) --def $(STRAPS)/m5_240.def,$(STRAPS)/m5_240.log,^strap widths: FAIL)

# The tile at ten times that load
ir-maps-fails: power-tile
	@$(call ir_run,fails/ild_tile,$(CHECK_LEFS),$(CHECK_TILE_DEF),TILE,,,12.5)
	@$(call expect_failure,$(call ir_judge,ild_tile,tile,$(IR_SCALE),fails/ild_tile),$(IR)/fails/ild_tile.judge.log,^ir map tile: FAIL)

checks: scan-shift xcheck flat-timing slvt-share power-compare ir-maps strap-widths mutant-proofs view-compare

checks-fails: scan-shift-fails xcheck-fails flat-timing-fails slvt-share-fails power-compare-fails ir-maps-fails strap-widths-fails \
  mutant-proofs-fails virus-toggles-fails virus-activity-fails view-compare-fails
	@echo "checks-fails: every check rejected its broken input"

.PHONY: checks checks-fails check-defs-tile check-defs-top check-netlists-tile check-netlists-top scan-shift \
  scan-shift-tile scan-shift-top scan-shift-fails xcheck xcheck-fails flat-timing flat-timing-fails slvt-share \
  slvt-share-fails power-tile power-top power-compare power-compare-fails ir-maps ir-maps-tile ir-maps-top ir-maps-fails \
  ir-maps-placed strap-widths strap-widths-fails view-compare view-compare-fails

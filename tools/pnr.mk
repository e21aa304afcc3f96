# Place and route: the stock flow with laypnr as its engine, one database per stage.
#
# make place-tile, place-top       floorplan and placement of each level
# make cts-tile, route-tile, ...    later stages, from the last database that is still current
# make route-tile, route-top        detailed route, timing ECO on the routed database, fill cells
# make final-tile, final-top        filled, extracted and streamed to GDS (the top with the tile's GDS)
# make views-tile                   LEF and Liberty (slow, typical, fast) of the routed tile for the top
# make views-top                    the same of the routed top, for the chip
# make views-release, make views    hand-off views of both levels in build/views/

LAYPNR ?= $(shell command -v laypnr)
YOSYS_BIN ?= $(shell command -v yosys)
PNR_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
# The synthesis script finds the platform's libraries through it
export FLOW_HOME

TILE_PNR := $(abspath $(BUILD)/ild_tile/pnr)
TOP_PNR := $(abspath $(BUILD)/ild_top/pnr)
TILE_RESULTS ?= $(TILE_PNR)/results/asap7/ild_tile/base
# TOP_VARIANT points the top's targets at another variant's database, for a trial
TOP_VARIANT ?= base
TOP_RESULTS ?= $(TOP_PNR)/results/asap7/ild_top/$(TOP_VARIANT)

# Each call runs one stage unconditionally; make decides which stages are stale.
# TILE_NETLIST, TILE_SDC, TOP_NETLIST and TOP_SDC replace the configured inputs for a trial.
TILE_NETLIST ?= $(BUILD)/ild_tile/synth/ild_tile.v
TOP_NETLIST ?= $(BUILD)/ild_top/synth/ild_top.v
PNR_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=$(YOSYS_BIN) NUM_CORES=$(PNR_THREADS)
TILE_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$(abspath flow/ild_tile/config.mk) WORK_HOME=$(TILE_PNR) \
  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) $(if $(TILE_SDC),SDC_FILE=$(abspath $(TILE_SDC)))
# The top's tree is built without timing the data paths (-no_timing), which built a fast way to the tiles
TOP_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$(abspath flow/ild_top/config.mk) WORK_HOME=$(TOP_PNR) FLOW_VARIANT=$(TOP_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) $(if $(TOP_SDC),SDC_FILE=$(abspath $(TOP_SDC))) \
  PRE_RESIZE_TCL=$(abspath tools/long_nets.tcl) CTS_TOOL_ARGS=-no_timing

SHARED_HOOKS := flow/outline.tcl flow/pins.tcl

# A stage is redone when the content of a script or setting it reads changes, not its date, since a
# fresh checkout dates every file anew: each source is a prerequisite through its stamp, a copy that
# is written only when the content differs.
STAMPS := $(abspath $(BUILD))/stamps
stamped = $(addprefix $(STAMPS)/,$(1))

$(STAMPS)/%: % FORCE
	@mkdir -p $(@D); cmp -s $< $@ || cp $< $@

# Stage chain of one level: $(1) level, $(2) results folder, $(3) flow command,
# $(4) netlist, $(5) floorplan hooks, $(6) macro hooks, $(7) grid hooks, $(8) extra inputs of the netlist stage,
# $(9) extra inputs of the final stage, $(10) clock ECO on the routed database, ahead of the timing ECO
define pnr_level
$(2)/1_synth.odb: $(4) $$(call stamped,$$(wildcard constraints/$(1)*.sdc)) $(8)
	mkdir -p $(2)
	$(3) do-yosys do-1_synth

$(2)/2_1_floorplan.odb: $(2)/1_synth.odb $(call stamped,flow/$(1)/config.mk $(SHARED_HOOKS) $(5) flow/scan_swap.tcl)
	$(3) do-2_1_floorplan

$(2)/2_2_floorplan_macro.odb: $(2)/2_1_floorplan.odb $(call stamped,$(6))
	$(3) do-2_2_floorplan_macro

$(2)/2_3_floorplan_tapcell.odb: $(2)/2_2_floorplan_macro.odb $(call stamped,flow/taps.tcl)
	$(3) do-2_3_floorplan_tapcell

$(2)/2_4_floorplan_pdn.odb: $(2)/2_3_floorplan_tapcell.odb $(call stamped,$(7))
	$(3) do-2_4_floorplan_pdn

$(2)/2_floorplan.odb: $(2)/2_4_floorplan_pdn.odb
	$(3) do-2_floorplan do-2_floorplan.sdc

$(2)/3_1_place_gp_skip_io.odb: $(2)/2_floorplan.odb
	$(3) do-3_1_place_gp_skip_io

$(2)/3_2_place_iop.odb: $(2)/3_1_place_gp_skip_io.odb
	$(3) do-3_2_place_iop

$(2)/3_3_place_gp.odb: $(2)/3_2_place_iop.odb $(call stamped,flow/scan_stitch.tcl)
	$(3) do-3_3_place_gp

$(2)/3_4_place_resized.odb: $(2)/3_3_place_gp.odb $(call stamped,flow/place_repair.tcl)
	$(3) do-3_4_place_resized

$(2)/3_5_place_dp.odb: $(2)/3_4_place_resized.odb
	$(3) do-3_5_place_dp

$(2)/3_place.odb: $(2)/3_5_place_dp.odb
	$(3) do-3_place do-3_place.sdc

$(2)/4_cts.odb: $(2)/3_place.odb $(call stamped,flow/clock_tree.tcl flow/post_cts.tcl flow/port_buffers.tcl)
	$(3) do-4_1_cts do-4_cts

$(2)/5_1_grt.odb: $(2)/4_cts.odb
	$(3) do-5_1_grt

$(2)/5_route.odb: $(2)/5_1_grt.odb $(call stamped,tools/eco.tcl $(10))
	$(3) do-5_2_route
	$(if $(10),$(3) run RUN_SCRIPT=$(abspath $(10)) RUN_LOG_NAME_STEM=5_2_clock)
	$(3) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	$(3) do-5_3_fillcell do-5_route do-5_route.sdc

$(2)/6_final.odb: $(2)/5_route.odb $(call stamped,flow/final_layers.tcl flow/final_corners.tcl) $(9)
	$(3) do-finish do-gds

$(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(2)/6_final.sdc: $(2)/6_final.odb
	test -f $$@
endef

TILE_VIEW_FILES := $(TILE_RESULTS)/ild_tile.lef $(foreach corner,slow typical fast,$(TILE_RESULTS)/ild_tile_$(corner).lib)
TOP_VIEW_FILES := $(TOP_RESULTS)/ild_top.lef $(foreach corner,slow typical fast,$(TOP_RESULTS)/ild_top_$(corner).lib)

$(eval $(call pnr_level,ild_tile,$(TILE_RESULTS),$(TILE_FLOW),$(TILE_NETLIST) $(TILE_SDC),flow/tile_outline.tcl flow/tile_pins.tcl,,flow/tile_pdn.tcl,,))
$(eval $(call pnr_level,ild_top,$(TOP_RESULTS),$(TOP_FLOW),$(TOP_NETLIST) $(TOP_SDC),flow/top_outline.tcl flow/top_pins.tcl,flow/top_macros.tcl,flow/top_pdn.tcl flow/top_pdn_post.tcl,$(TILE_VIEW_FILES),$(TILE_RESULTS)/6_final.gds,tools/clock_eco.tcl))

$(TOP_RESULTS)/3_4_place_resized.odb: $(call stamped,tools/long_nets.tcl)
$(TOP_RESULTS)/4_cts.odb: $(call stamped,flow/clock_trunk.tcl)
$(TOP_RESULTS)/5_1_grt.odb: $(call stamped,flow/top_routing.tcl)

# Timing views, one corner a session, from the stage's constraints without driving cells: a
# driving cell on the clock port would be counted into every arc of the model. $(1) level,
# $(2) results folder, $(3) flow command.
define pnr_views
$(2)/$(1).views.sdc: $(2)/6_final.sdc
	sed '/set_driving_cell/d' $$< > $$@

$(2)/$(1)_%.lib: $(2)/6_final.odb $(2)/6_final.spef $(2)/$(1).views.sdc $(call stamped,flow/views.tcl flow/views_joined.tcl)
	$(3) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$* CORNERS=$$*

$(2)/$(1).lef: $(2)/$(1)_slow.lib
	test -f $$@
endef

$(eval $(call pnr_views,ild_tile,$(TILE_RESULTS),$(TILE_FLOW)))
$(eval $(call pnr_views,ild_top,$(TOP_RESULTS),$(TOP_FLOW)))

# DEF of a stage, for pictures and checks in other tools
$(TILE_RESULTS)/%.odb.def: $(TILE_RESULTS)/%.odb
	$(TILE_FLOW) $*.odb.def

$(TOP_RESULTS)/%.odb.def: $(TOP_RESULTS)/%.odb
	$(TOP_FLOW) $*.odb.def

# Hand-off views of both levels
# The SDC of a mode is the files that the level's sign-off configuration lists for it, in their order.
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_LEVELS := ild_tile ild_top
view_modes = $(shell python3 -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
  signoff/$(1).toml 2>/dev/null)
view_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2])))' \
  signoff/$(1).toml $(2) 2>/dev/null)

define hand_off
$(VIEWS)/$(1)/$(1).gds: $(2)/6_final.gds
$(VIEWS)/$(1)/$(1).v: $(2)/6_final.v
$(VIEWS)/$(1)/$(1).spef: $(2)/6_final.spef
$(VIEWS)/$(1)/$(1).lef: $(2)/$(1).lef
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib: $(2)/$(1)_$(corner).lib
)
$(1)_VIEWS := $(addprefix $(VIEWS)/$(1)/$(1),.gds .v .spef .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))
endef

define sdc_view
$(VIEWS)/$(1)/$(1).$(2).sdc: $(call view_sdc,$(1),$(2)) signoff/$(1).toml
	mkdir -p $$(@D)
	{ echo "# $(1), $(2) mode: the sign-off constraints $(call view_sdc,$(1),$(2)), joined by make views"; \
	  for file in $(call view_sdc,$(1),$(2)); do echo; echo "# $$$$file"; cat $$$$file; done; } > $$@
SDC_VIEWS += $(VIEWS)/$(1)/$(1).$(2).sdc
endef

$(eval $(call hand_off,ild_tile,$(TILE_RESULTS)))
$(eval $(call hand_off,ild_top,$(TOP_RESULTS)))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(call view_modes,$(level)),$(eval $(call sdc_view,$(level),$(mode)))))

$(ild_tile_VIEWS) $(ild_top_VIEWS):
	mkdir -p $(@D)
	cp $< $@

# IR maps and pictures of both levels, as make ir-maps leaves them
IR_VIEWS := $(foreach level,$(VIEW_LEVELS),$(addprefix $(level),.VDD.csv .VSS.csv .png .txt))

place-tile: $(TILE_RESULTS)/3_place.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-tile: $(TILE_RESULTS)/4_cts.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-tile: $(TILE_RESULTS)/5_1_grt.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-tile: $(TILE_RESULTS)/5_route.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-tile: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb.def
final-top: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb.def
views-tile: $(TILE_VIEW_FILES)
views-top: $(TOP_VIEW_FILES)
views-release: $(ild_tile_VIEWS) $(ild_top_VIEWS) $(SDC_VIEWS) ir-maps virus-activity
	@test -n "$(filter $(VIEWS)/ild_tile/%,$(SDC_VIEWS))" -a -n "$(filter $(VIEWS)/ild_top/%,$(SDC_VIEWS))" \
	  || { echo "views: signoff/ild_tile.toml or signoff/ild_top.toml gives no mode"; exit 1; }
	mkdir -p $(VIEWS)/ir
	cp $(addprefix $(CHECKS_OUT)/ir/,$(IR_VIEWS)) $(VIEWS)/ir/
	@ls $(VIEWS)/activity/ild_top.virus.saif $(VIEWS)/activity/ild_top.virus.vcd 2>/dev/null | grep -q . \
	  || { echo "views: virus-activity wrote no activity file into $(VIEWS)/activity"; exit 1; }

views: views-release

.PHONY: views place-tile place-top cts-tile cts-top grt-tile grt-top route-tile route-top final-tile final-top views-tile views-top views-release

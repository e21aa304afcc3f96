# Top ild_top: eight tiles in a row and the band of top-level logic

export DESIGN_NAME = ild_top
export DESIGN_NICKNAME = ild_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../synth/ild_top.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/ild_top.flow.sdc
# The flow drops SDC_FILE before the clock tree step, whose hook reads the constraints again
export FLOW_SDC = $(SDC_FILE)

# Libraries, with the tile's abstract, layout and views at each corner
TILE_VIEWS = $(WORK_HOME)/../../ild_tile/pnr/results/asap7/ild_tile/base
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ild_tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ild_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ild_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/ild_tile_typical.lib
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ild_tile_slow.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../top_outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/../top_pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(DESIGN_DIR)/../taps.tcl
export PDN_TCL = $(DESIGN_DIR)/../top_pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../top_pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
# Timing-driven global placement weights nets but keeps no buffers, so that the long nets across
# the band are still whole when they get their layers, and are buffered for those layers
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/../place_repair.tcl

# Clock tree, then setup and hold repair against the budgets of the built tree
# The tiles' clock pins are sinks with the insertion delay of their views, so one bound covers the
# band's registers and those inside the tiles.
# The trunk from the clk pin to the eight tile columns is built by script, and the tree step builds the
# subtrees under it and balances the columns
export PRE_CTS_TCL = $(DESIGN_DIR)/../clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../post_cts.tcl
# Hold in ps; 10 as in the tile took 2,400 hold buffers at global routing and overflowed the band
export HOLD_SLACK_MARGIN = 5
# Setup in ps; flat timing through the tiles' pins is to keep 20 ps as well
export SETUP_SLACK_MARGIN = 20
# The routed database's repair aims further: sign-off read the hold of input ports up to 7 ps below the
# flow's fast corner (scan_in[39] at 7.6 ps where the repair had left 12.0 in revision 3), and its
# typical corner, which the flow does not time, alike
export ECO_HOLD_MARGIN = 17

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../top_routing.tcl
# Fill cells alone, since decaps placed after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../final_layers.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../final_corners.tcl

# Views of the top
export ABSTRACT_SOURCE = 6_final

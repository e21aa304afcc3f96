# Tile ild_tile, hardened once and placed eight times

export DESIGN_NAME = ild_tile
export DESIGN_NICKNAME = ild_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../synth/ild_tile.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/ild_tile.func.sdc
# The flow drops SDC_FILE before the clock tree step, whose hook reads the constraints again
export FLOW_SDC = $(SDC_FILE)

# Libraries: every flavor that synthesis may use, timed at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../tile_outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/../tile_pins.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/../taps.tcl
export PDN_TCL = $(DESIGN_DIR)/../tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/../place_repair.tcl

# Clock tree, then setup and hold repair against the budgets of the built tree
# A skew bound of 30 ps keeps the tile's share of the 100 ps over all tiles, and keeps the port
# registers near the mean arrival that the budgets count from.
export PRE_CTS_TCL = $(DESIGN_DIR)/../clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../post_cts.tcl
# Hold in ps; flat timing of the top reads the tile's hold a few ps worse than the tile alone
export HOLD_SLACK_MARGIN = 10
# Setup in ps, as at the top; with the port buffers at the pins the tile signed off at +19.3 ps without it
export SETUP_SLACK_MARGIN = 20

# Routing; fill cells alone, since decaps placed after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../final_layers.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../final_corners.tcl

# Views for the top, from the routed tile; tile 7's lookahead valid bits share one net at the top
export ABSTRACT_SOURCE = 6_final
export VIEW_JOINT_BUSES = la_valid_in

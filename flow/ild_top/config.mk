# Top ild_top: eight tiles in a row and the band of top-level logic

export DESIGN_NAME = ild_top
export DESIGN_NICKNAME = ild_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../synth/ild_top.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/ild_top.func.sdc

# Libraries, with the tile's abstract and its views at each corner
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(WORK_HOME)/../../ild_tile/pnr/results/asap7/ild_tile/base/ild_tile.lef
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/../../ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/../../ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_fast.lib
export ADDITIONAL_LIBS = $(WORK_HOME)/../../ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_slow.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../top_outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/../top_pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(DESIGN_DIR)/../taps.tcl
export PDN_TCL = $(DESIGN_DIR)/../top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
# Timing-driven global placement weights nets but keeps no buffers, so that the long nets across
# the band are still whole when they get their layers, and are buffered for those layers
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/../place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/../clock_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

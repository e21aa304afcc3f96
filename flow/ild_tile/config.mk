# Tile ild_tile, hardened once and placed eight times

export DESIGN_NAME = ild_tile
export DESIGN_NICKNAME = ild_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../synth/ild_tile.v
export SDC_FILE = $(DESIGN_DIR)/../../constraints/ild_tile.func.sdc

# Libraries: every flavor that synthesis may use, timed at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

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

# Clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/../clock_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Views for the top
export ABSTRACT_SOURCE = 3_place

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = artvin_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# design
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# libraries, with the memories and pads at both corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
# A make called from this one inherits the list and reads this file again, so the cells are added only once.
OWN_DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dllr* sg13g2_dlh*
export DONT_USE_CELLS := $(strip $(filter-out $(OWN_DONT_USE_CELLS),$(DONT_USE_CELLS)) $(OWN_DONT_USE_CELLS))
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# floorplan: the outline is frozen with the RTL (specification, RTL freeze). The core is 2,116.8 um square, 70 rows
# of 30.24 um, from 0.956 mm2 of cells with scan flops and 1.357 mm2 of SRAM at 52%. It starts 370 um in from the
# die edge (bond pad 70, seal ring offset 70, pad 180, core ring space 50), rounded up to the site and row grid.
export CORE_UTILIZATION_TARGET = 52
export CORE_RING_SPACE = 50
export DIE_AREA = 0 0 2858 2858
export CORE_AREA = 370.08 370.44 2486.88 2487.24
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# global routing capacity left to the router on Metal2 to Metal5
export ROUTING_ADJUSTMENTS = 0.65 0.5 0.15 0.15
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros, rows and power grid
export SOUTH_BAND_HEIGHT = 150
export NORTH_CHANNEL_HEIGHT = 80
export MACRO_CHANNEL_LIMIT = 200
export MACRO_PLACE_HALO = 10 10
# modulator fence at the corridor's mouth: reach either side of the clock pad, and height
export MODULATOR_FENCE = 200 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
# offset of the first top-metal strap from the core's edge
export GRID_STRAP_OFFSET = 13.6
export POST_PDN_TCL = $(FLOW_DIR)/pad_supply.tcl
export PAD_STRAP_WIDTH = 24

# placement
export PLACE_DENSITY = 0.62
# sign-off's extraction reads some long nets from the memories about 5% over the flow's
export CAP_MARGIN = 20
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SRAM_BUFFERS_TCL = $(FLOW_DIR)/sram_buffers.tcl
# the macro halo and a little more
export SRAM_BUFFER_OFFSET = 12
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# global routing, with antenna repair in the hook in place of the stock one
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# detailed routing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_cells.tcl

# ECO on the routed design: a hold margin that leaves ends at the flow's margin alone
export ECO_HOLD_SLACK_MARGIN = 0.02

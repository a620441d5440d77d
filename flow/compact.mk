include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Compact derivative: release 1.3's netlist on a 2,500 um die at 75 to 76% utilization of cells, spares and
# SRAMs (specification, Compact derivative). The core keeps the released offsets to the die edge and is 58 steps
# of 30.24 um, on both the row and the site grid.
export CORE_UTILIZATION_TARGET = 75
export DIE_AREA = 0 0 2500 2500
export CORE_AREA = 370.08 370.44 2124.00 2124.36

# Bands: the south band keeps only what the ADC capture and the front end need, and gives its rows to the lane
# field. The modulator's fence spans the whole corridor, since the clock pad now stands east of it.
export SOUTH_BAND_HEIGHT = 90
export MODULATOR_FENCE = 250 60

# The lane field holds about 0.85 mm2 of cells after repair in 1.19 mm2 of rows. The corridors between the maps take
# what it cannot hold.
export PLACE_DENSITY = 0.75

# Detailed routing takes seconds at this size, so global routing may offer more of the lower layers. The corridors
# between the maps need the upright ones, Metal2 and Metal4, for their wires to the north and south bands.
export ROUTING_ADJUSTMENTS = 0.4 0.35 0.1 0.15

# Sign-off reads the slow corner with 12% more capacitance than the router's extraction, which cost the routed
# design 0.1 to 0.4 ns on its longest paths, so timing repair after global routing and on the routed design keeps a
# margin.
export SETUP_SLACK_MARGIN = 0.2

# forwarded clock drivers sized again after the global route's repair, then the antenna repair
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/compact_grt.tcl
export ANTENNAS_TCL = $(FLOW_DIR)/antennas.tcl

# With the released offset of 13.6 um the last top-metal straps stand 4.5 um from the core ring, under the 5 um that
# rule TM2.bR asks between wide lines. An offset of 10 um leaves 8.1 um at both ends.
export GRID_STRAP_OFFSET = 10

# At the 92 um pad pitch a 24 um strap from a core supply pad finds no gap between the ring and the grid's
# straps at the pads nearest the south corners. One pad's current, 6.5 mA at most on the released part, needs
# under 1 um of TopMetal.
export PAD_STRAP_WIDTH = 10

# spare clusters, placed and locked after the first global placement and the scan stitching
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/compact_place.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_CELLS_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PLAN = $(PROJECT_DIR)/scripts/spare_plan.py
export SPARE_CLUSTERS = 63
export SPARE_MACRO_HALO = $(word 1,$(MACRO_PLACE_HALO))

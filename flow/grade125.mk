include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Speed grade 125 MHz: release 1.3's function from the grade's own RTL and synthesis with the core clock at 8 ns
# (specification, Speed grade 125 MHz). Settings not named here are the released part's.
export SDC_FILE = $(PROJECT_DIR)/constraints/grade125/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/grade125/flow.sdc

# Outline, frozen with the grade's RTL: 71 steps of 30.24 um of core, one more than the released part, with the
# released offsets from the die edge (specification, Speed grade 125 MHz, Outline)
export CORE_UTILIZATION_TARGET = 52
export DIE_AREA = 0 0 2888.24 2888.24
export CORE_AREA = 370.08 370.44 2517.12 2517.48

# after the first global placement: scan stitching, the status registers beside their pads, and spare clusters by the
# release 1.2 rule, placed and locked
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/grade_place.tcl
export STATUS_REGISTERS_TCL = $(FLOW_DIR)/status_registers.tcl
export RESET_STAGES_TCL = $(FLOW_DIR)/reset_stages.tcl
export STATUS_PADS = u_io_irq u_io_lock
export STATUS_PAD_BUFFER = sg13g2_buf_16
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_CELLS_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PLAN = $(PROJECT_DIR)/scripts/spare_plan.py
export SPARE_CLUSTERS = 86
export SPARE_MACRO_HALO = $(word 1,$(MACRO_PLACE_HALO))

# clock tree: an early branch from the clock pad for the SRAMs. The status registers stay on the registers' tree,
# since the early branch would take them out of the port registers' 500 ps window (review table, S8).
export PRE_CTS_TCL = $(FLOW_DIR)/early_clock.tcl
export EARLY_CLOCK_PAD = u_io_adc_clk
export EARLY_CLOCK_STATUS_PADS =
export EARLY_CLOCK_BUFFER = sg13g2_buf_16
export EARLY_CLOCK_STEP = 400
CTS_EXTRA_SETTINGS = EARLY_CLOCK_PAD EARLY_CLOCK_STATUS_PADS EARLY_CLOCK_BUFFER EARLY_CLOCK_STEP \
  FORWARDED_DELAY_PAD FORWARDED_DELAY_CELLS CAPTURE_DELAY_GATES CAPTURE_DELAY_CELLS
export POST_CTS_TCL = $(FLOW_DIR)/early_clock_tree.tcl
CTS_HOOK_FILES = flow/post_cts.tcl flow/forwarded_delay.tcl flow/capture_delay.tcl

# the capture of the SRAM pair whose chains are longest, later by a delay cell
export CAPTURE_DELAY_GATES = u_core/u_map_engine/g_capture[0].u_capture_gate/u_cell
export CAPTURE_DELAY_CELLS = sg13g2_dlygate4sd2_1

# res_clk's driver beside its pad. Delay cells in front of it moved res_clk's edges past the middle of the result
# port's window, since the window is hold-bound at the slow corner (run record of the grade's layout).
export FORWARDED_DELAY_PAD = u_io_res_clk
export FORWARDED_DELAY_CELLS = sg13g2_buf_16

# layer parasitics fitted to sign-off's extraction of release 1.3's routed layout (finding F22), read at every
# stage's load and by the final extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
STAGE_FILES = flow/layer_rc.tcl

# global routing: the forwarded clock drivers sized again after the repair, then the antenna repair, with a small
# setup margin, since the layer parasitics now follow sign-off's extraction
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/compact_grt.tcl
export ANTENNAS_TCL = $(FLOW_DIR)/antennas.tcl
export SETUP_SLACK_MARGIN = 0.05

# Metal2 at the mouth of the corridor between u_map2 and u_map3 overflowed by one track with the released 0.65
export ROUTING_ADJUSTMENTS = 0.6 0.5 0.15 0.15

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Speed grade 125 MHz: release 1.3's function from the grade's own RTL and synthesis with the core clock at 8 ns
# (specification, Speed grade 125 MHz). Settings not named here are the released part's.
export SDC_FILE = $(PROJECT_DIR)/constraints/grade125/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/grade125/flow.sdc

# Outline: the released die until the grade's RTL freeze fixes its own from the synthesized area at 52%.
export CORE_UTILIZATION_TARGET = 52
export DIE_AREA = 0 0 2858 2858
export CORE_AREA = 370.08 370.44 2486.88 2487.24

# after the first global placement: scan stitching, the status registers beside their pads, and spare clusters by the
# release 1.2 rule, placed and locked
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/grade_place.tcl
export STATUS_REGISTERS_TCL = $(FLOW_DIR)/status_registers.tcl
export STATUS_PADS = u_io_irq u_io_lock
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_CELLS_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PLAN = $(PROJECT_DIR)/scripts/spare_plan.py
export SPARE_CLUSTERS = 81
export SPARE_MACRO_HALO = $(word 1,$(MACRO_PLACE_HALO))

# clock tree: an early branch from the clock pad for the SRAMs and the status registers
export PRE_CTS_TCL = $(FLOW_DIR)/early_clock.tcl
export EARLY_CLOCK_PAD = u_io_adc_clk
export EARLY_CLOCK_STATUS_PADS = u_io_lock
export EARLY_CLOCK_BUFFER = sg13g2_buf_16
export EARLY_CLOCK_STEP = 400
CTS_EXTRA_SETTINGS = EARLY_CLOCK_PAD EARLY_CLOCK_STATUS_PADS EARLY_CLOCK_BUFFER EARLY_CLOCK_STEP \
  FORWARDED_DELAY_PAD FORWARDED_DELAY_CELLS
export POST_CTS_TCL = $(FLOW_DIR)/early_clock_tree.tcl
CTS_HOOK_FILES = flow/post_cts.tcl flow/forwarded_delay.tcl

# res_clk towards the middle of the result port's window
export FORWARDED_DELAY_PAD = u_io_res_clk
export FORWARDED_DELAY_CELLS = sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_buf_16

# layer parasitics fitted to sign-off's extraction of release 1.3's routed layout (finding F22), read at every
# stage's load and by the final extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/grade125_rc.tcl
STAGE_FILES = flow/grade125_rc.tcl

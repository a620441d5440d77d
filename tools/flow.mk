SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
VIEWER = openroad

RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/base

# the stock flow runs each stage on its own; this file keeps the order between them
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES)

# synthesis, flat, with the slow corner of cells, pads and memories
$(RESULTS)/1_2_yosys.v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" TECH_LEF=$(TECH_LEF_FILE) CELL_LEFS="$(CELL_LEF_FILE)" \
	  $(SYNTHESIS) tools/synth.tcl $@ $(REPORTS) 2>&1 | tee $(LOGS)/1_2_synthesis.log
	echo "source $(abspath $(SYNTH_SDC_FILE))" > $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk $(PRE_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL) \
  $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(POST_PDN_TCL)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
	$(ORFS) do-place

# placed design as DEF, with its timing at the slow corner in functional mode
$(RESULTS)/3_place.def $(REPORTS)/3_place_func_slow.rpt: $(RESULTS)/3_place.odb flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  PLACE_DB=$(abspath $<) PLACE_DEF=$(abspath $(RESULTS)/3_place.def) \
	  PLACE_TIMING=$(abspath $(REPORTS)/3_place_func_slow.rpt) FUNC_SDC=$(CURDIR)/constraints/func.sdc

$(FLOW_BUILD)/$(DESIGN_NAME)_place.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_DEF=$< PICTURE=$@ \
	  $(VIEWER) -no_splash -exit flow/picture.tcl

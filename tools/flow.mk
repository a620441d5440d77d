SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
VIEWER = openroad

RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
STAMPS = $(FLOW_BUILD)/stamps

# The stock flow runs each stage on its own, and this file keeps the order between them. Its own make runs one job
# at a time, since its stage targets assume that order even under make -j.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES)

# A stage's stamp holds the checksums of its input files and the values of its settings. It is rewritten only
# when these change, so a stage reruns on new content and never on a new date alone. The scratch file carries the
# shell's process number, because the CI steps check the same stamps side by side.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# SDC_DIR holds a part's constraints by mode: constraints for the released chip and the compact part
FLOW_SDC_FILES = $(SDC_DIR)/flow.sdc $(SDC_DIR)/func.sdc $(SDC_DIR)/common.sdc
MODE_SDC_FILES = $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc $(SDC_DIR)/common.sdc
DESIGN_SETTINGS = DESIGN_NAME PLATFORM ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS
FLOORPLAN_SETTINGS = $(DESIGN_SETTINGS) SCAN_FLOP_MAP DIE_AREA CORE_AREA CORE_RING_SPACE REMOVE_ABC_BUFFERS \
  SOUTH_BAND_HEIGHT NORTH_CHANNEL_HEIGHT MACRO_CHANNEL_LIMIT MACRO_PLACE_HALO MODULATOR_FENCE \
  PAD_STRAP_WIDTH ROUTING_ADJUSTMENTS GRID_STRAP_OFFSET
PLACE_SETTINGS = PLACE_DENSITY DONT_BUFFER_PORTS CAP_MARGIN $(PLACE_EXTRA_SETTINGS)
CTS_SETTINGS = CTS_CLUSTER_SIZE SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SRAM_BUFFER_OFFSET
GRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_ANTENNA_REPAIR CAP_MARGIN ROUTING_ADJUSTMENTS SETUP_SLACK_MARGIN
ROUTE_SETTINGS = FILL_CELLS

# synthesis, flat, with the slow corner of cells, pads and memories
$(eval $(call stamp,synth,$(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl,DESIGN_NAME SLOW_LIB_FILES))
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" TECH_LEF=$(TECH_LEF_FILE) CELL_LEFS="$(CELL_LEF_FILE)" \
	  $(SYNTHESIS) tools/synth.tcl $@ $(REPORTS) 2>&1 | tee $(LOGS)/1_2_synthesis.log
	echo "source $(abspath $(SYNTH_SDC_FILE))" > $(RESULTS)/1_2_yosys.sdc

$(eval $(call stamp,synth_db,$(RESULTS)/1_2_yosys.v,$(DESIGN_SETTINGS)))
$(RESULTS)/1_synth.odb: $(STAMPS)/synth_db
	$(ORFS) do-1_synth

# STAGE_FILES: files that every layout stage reads, such as a part's own layer parasitics
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb $(FLOW_SDC_FILES) $(STAGE_FILES) $(PRE_FLOORPLAN_TCL) $(MAKE_TRACKS) \
  $(FASTROUTE_TCL) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL) \
  $(POST_PDN_TCL),$(FLOORPLAN_SETTINGS)))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(FLOW_SDC_FILES) $(STAGE_FILES) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) \
  $(PLACE_HOOK_FILES),$(PLACE_SETTINGS)))
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

# placed design as DEF, with its timing at the slow corner in functional mode
$(eval $(call stamp,place_report,$(RESULTS)/3_place.odb $(STAGE_FILES) flow/report_place.tcl $(MODE_SDC_FILES),SLOW_LIB_FILES))
$(RESULTS)/3_place.def $(REPORTS)/3_place_func_slow.rpt &: $(STAMPS)/place_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  PLACE_DB=$(abspath $(RESULTS)/3_place.odb) PLACE_DEF=$(abspath $(RESULTS)/3_place.def) \
	  PLACE_TIMING=$(abspath $(REPORTS)/3_place_func_slow.rpt) FUNC_SDC=$(CURDIR)/$(SDC_DIR)/func.sdc

# clock tree, with the constraints read again on the built tree and repair after it
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(FLOW_SDC_FILES) $(STAGE_FILES) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SRAM_BUFFERS_TCL) \
  $(CTS_HOOK_FILES),$(CTS_SETTINGS) $(CTS_EXTRA_SETTINGS)))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

# global routing with repair and antenna diodes
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb $(FLOW_SDC_FILES) $(STAGE_FILES) $(FASTROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) \
  $(GRT_HOOK_FILES),$(GRT_SETTINGS)))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS) do-5_1_grt

# fill cells and detailed routing
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb $(FLOW_SDC_FILES) $(STAGE_FILES) $(PRE_DETAIL_ROUTE_TCL),$(ROUTE_SETTINGS)))
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist and extracted parasitics
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(STAGE_FILES),RCX_RULES))
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef &: $(STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# timing of a stage in both modes at both corners, each in a session of its own
define layout_report
	for mode in func shift; do for corner in slow fast; do \
	  LAYOUT_DB=$(2) LAYOUT_SDC=$(SDC_DIR)/$$mode.sdc LAYOUT_PARASITICS=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_LIBS="$$([ $$corner = slow ] && echo $(SLOW_LIB_FILES) || echo $(FAST_LIB_FILES))" \
	  LAYOUT_REPORT=$(REPORTS)/$(1)_$${mode}_$$corner.rpt \
	  $(LAYOUT) -exit -no_splash -threads $(NUM_CORES) flow/report_layout.tcl > $(LOGS)/$(1)_$${mode}_$$corner.log \
	  || exit 1; done; done
	grep -H "^wns\|^tns\|^worst" $(REPORTS)/$(1)_*_*.rpt > $(REPORTS)/$(1)_timing.txt
endef

$(eval $(call stamp,cts_report,$(RESULTS)/4_cts.odb $(STAGE_FILES) flow/report_layout.tcl $(MODE_SDC_FILES),$(DESIGN_SETTINGS)))
$(REPORTS)/4_cts_timing.txt: $(STAMPS)/cts_report
	$(call layout_report,4_cts,$(RESULTS)/4_cts.odb,placement)

$(eval $(call stamp,grt_report,$(RESULTS)/5_1_grt.odb $(STAGE_FILES) flow/report_layout.tcl $(MODE_SDC_FILES),$(DESIGN_SETTINGS)))
$(REPORTS)/5_grt_timing.txt: $(STAMPS)/grt_report
	$(call layout_report,5_grt,$(RESULTS)/5_1_grt.odb,global_routing)

# laypnr's extraction counts the pin metal of each bond pad and pad cell into the net between them, about 1.5 pF,
# which sign-off's extraction does not, so the final report reads the parasitics without those nets
$(eval $(call stamp,final_report,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/report_layout.tcl \
  $(MODE_SDC_FILES),$(DESIGN_SETTINGS)))
core_spef = awk '/^\*D_NET/ {block = $$0 ORS; keep = 1; inside = 1; next} \
  inside {block = block $$0 ORS; if (/\*D bondpad_/) keep = 0; if (/^\*END/) {if (keep) printf "%s", block; inside = 0}; next} \
  {print}' $(1) > $(2)

$(REPORTS)/6_final_timing.txt: $(STAMPS)/final_report
	$(call core_spef,$(RESULTS)/6_final.spef,$(RESULTS)/6_final_core.spef)
	$(call layout_report,6_final,$(RESULTS)/6_final.odb,$(abspath $(RESULTS)/6_final_core.spef))
$(RESULTS)/6_final_core.spef: $(REPORTS)/6_final_timing.txt ;
$(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb ;

# ECO on the routed design
# The ECO repairs what the routed design still violates and writes 6_1_fill.odb of a flow variant of its own,
# from which the stock final stage writes 6_final.odb, .def, .v and .spef there. The GDS is made from that DEF.
# ECO_SIGNOFF names a sign-off run whose extracted parasitics it then reads in place of the flow's.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO_VARIANT)
ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SDC_DIR ?= constraints
ECO_SDC_FILES = $(addprefix $(ECO_SDC_DIR)/,func.sdc shift.sdc common.sdc)
ifneq ($(ECO_SIGNOFF),)
ECO_SPEF_SLOW = $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST = $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
else
ECO_SPEF_SLOW = $(RESULTS)/6_final_core.spef
ECO_SPEF_FAST = $(RESULTS)/6_final_core.spef
endif

# A functional ECO names its own variant and builds its database by its own rules.
ifeq ($(FUNCTIONAL_ECO),)
eco_run = $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_DB=$(abspath $(2)) \
  ECO_SPEF_SLOW=$(abspath $(3)) ECO_SPEF_FAST=$(abspath $(4)) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
  ECO_REPORT=$(abspath $(ECO_REPORTS)/$(1).rpt)

$(eval $(call stamp,$(ECO_VARIANT),$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
  flow/eco.tcl $(ECO_SDC_FILES) $(FASTROUTE_TCL),$(DESIGN_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) \
  $(ROUTE_SETTINGS) SETUP_SLACK_MARGIN SLEW_MARGIN ECO_HOLD_SLACK_MARGIN))
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $@
	$(call eco_run,6_eco,$(RESULTS)/6_final.odb,$(ECO_SPEF_SLOW),$(ECO_SPEF_FAST)) ECO_RESULT=$(abspath $@)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# An ECO that found nothing to repair takes the flow's final files as they are, and saves a second extraction.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
  $(ECO_RESULTS)/6_final.sdc &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	if grep -q '^nothing to repair' $(ECO_REPORTS)/6_eco.rpt; then \
	  cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(ECO_RESULTS)/; \
	else $(ORFS_ECO) do-6_report; fi

# The result is checked again on its own extracted parasitics. Violations left fail the step and remove the
# table of figures before and after, so that the check runs again next time.
$(ECO_REPORTS)/6_eco_timing.txt: $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.odb
	$(call core_spef,$(ECO_RESULTS)/6_final.spef,$(ECO_RESULTS)/6_final_core.spef)
	$(call eco_run,6_eco_final,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final_core.spef,$(ECO_RESULTS)/6_final_core.spef) \
	  ECO_CHECK_ONLY=1
	grep -h -A5 '^before\|^after' $(ECO_REPORTS)/6_eco.rpt $(ECO_REPORTS)/6_eco_final.rpt > $@
	grep -h 'violations\|cells:\|nets routed\|run time\|nothing' $(ECO_REPORTS)/6_eco.rpt $(ECO_REPORTS)/6_eco_final.rpt >> $@
	@cat $@
	@grep -qx '0 violations' $(ECO_REPORTS)/6_eco_final.rpt \
	  || { rm $@; echo "eco: violations left, see $(ECO_REPORTS)/6_eco_final_paths.txt"; exit 1; }

.PHONY: eco
eco: $(ECO_REPORTS)/6_eco_timing.txt
endif

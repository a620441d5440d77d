# Release 1.3: the irq pin's polarity bit, made from spare cells of the routed release 1.2 design by new metal
# only. Synthesis of the patched RTL is the netlist that sign-off proves the result against; the layout takes
# nothing from it but the function.
ECO3 = eco3
ECO3_SRC = build/$(ECO3)/src
ECO3_PATCH = eco/irq_polarity.patch
ECO3_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO3)
ECO3_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO3)
ECO3_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO3)
ECO3_RTL_FILES = $(ECO3_SRC)/rtl/artvin_pkg.sv $(filter-out %/artvin_pkg.sv,$(addprefix $(ECO3_SRC)/,$(wildcard rtl/*.sv)))
ORFS_ECO3 = $(ORFS) FLOW_VARIANT=$(ECO3)
STDCELL_SLOW_LIB = $(firstword $(SLOW_LIB_FILES))

$(eval $(call stamp,eco3_synth,$(ECO3_SRC)/applied $(FLOW_SDC_FILES) tools/synth.tcl,DESIGN_NAME SLOW_LIB_FILES))
$(ECO3_RESULTS)/1_2_yosys.v: $(STAMPS)/eco3_synth
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(ECO3_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" TECH_LEF=$(TECH_LEF_FILE) CELL_LEFS="$(CELL_LEF_FILE)" \
	  $(SYNTHESIS) tools/synth.tcl $@ $(ECO3_REPORTS) 2>&1 | tee $(ECO3_LOGS)/1_2_synthesis.log

# spares and nets of the change, found in the release 1.2 netlist by register names and proved by function
$(eval $(call stamp,eco3_plan,$(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.def scripts/irq_eco_plan.py,\
  STDCELL_SLOW_LIB))
$(ECO3_RESULTS)/plan.tsv: $(STAMPS)/eco3_plan
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	python3 scripts/irq_eco_plan.py --netlist $(ECO2_RESULTS)/6_final.v --def $(ECO2_RESULTS)/6_final.def \
	  --liberty $(STDCELL_SLOW_LIB) --plan $@.tmp --report $(ECO3_REPORTS)/plan.txt 2>&1 | tee $(ECO3_LOGS)/plan.log
	mv $@.tmp $@

# the plan's connections on the routed release 1.2 database, its changed nets routed again
$(eval $(call stamp,eco3_layout,$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.spef \
  $(ECO3_RESULTS)/plan.tsv flow/irq_eco.tcl $(ECO_SDC_FILES) $(FASTROUTE_TCL),$(DESIGN_SETTINGS) $(GRT_SETTINGS) \
  $(ROUTE_SETTINGS)))
$(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco3_layout
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	rm -f $@
	$(call core_spef,$(ECO2_RESULTS)/6_final.spef,$(ECO3_RESULTS)/start_core.spef)
	$(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/irq_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DB=$(abspath $(ECO2_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(ECO3_RESULTS)/start_core.spef) \
	  ECO_PLAN=$(abspath $(ECO3_RESULTS)/plan.tsv) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO3_REPORTS)/6_eco.rpt) ECO_RESULT=$(abspath $@)
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc

$(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_final.def $(ECO3_RESULTS)/6_final.v $(ECO3_RESULTS)/6_final.spef &: \
  $(ECO3_RESULTS)/6_1_fill.odb
	$(ORFS_ECO3) do-6_report

# timing of the result on its own extraction, and the irq paths before and after
$(ECO3_REPORTS)/6_eco_timing.txt: $(ECO3_RESULTS)/6_final.spef $(ECO3_RESULTS)/6_final.odb flow/port_paths.tcl
	$(call core_spef,$(ECO3_RESULTS)/6_final.spef,$(ECO3_RESULTS)/6_final_core.spef)
	$(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_final \
	  ECO_DB=$(abspath $(ECO3_RESULTS)/6_final.odb) ECO_SPEF_SLOW=$(abspath $(ECO3_RESULTS)/6_final_core.spef) \
	  ECO_SPEF_FAST=$(abspath $(ECO3_RESULTS)/6_final_core.spef) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO3_REPORTS)/6_eco_final.rpt) ECO_CHECK_ONLY=1
	$(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/port_paths.tcl RUN_LOG_NAME_STEM=6_eco_irq \
	  ECO_DB=$(abspath $(ECO3_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(ECO3_RESULTS)/6_final_core.spef) \
	  ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) ECO_PORTS=irq ECO_REPORT=$(abspath $(ECO3_REPORTS)/6_eco_irq.rpt)
	grep -h -A5 '^before' $(ECO3_REPORTS)/6_eco.rpt > $@
	grep -h -A5 '^after' $(ECO3_REPORTS)/6_eco_final.rpt >> $@
	echo "irq after" >> $@
	grep -h 'func_' $(ECO3_REPORTS)/6_eco_irq.rpt >> $@
	grep -h 'connections:\|nets routed\|violations\|run time' $(ECO3_REPORTS)/6_eco.rpt \
	  $(ECO3_REPORTS)/6_eco_final.rpt >> $@
	@cat $@
	@grep -qx '0 violations' $(ECO3_REPORTS)/6_eco_final.rpt \
	  || { rm $@; echo "eco3: violations left, see $(ECO3_REPORTS)/6_eco_final_paths.txt"; exit 1; }

# the used spares and the new wires over their region
$(eval $(call stamp,eco3_picture,$(ECO3_RESULTS)/6_final.def $(ECO3_RESULTS)/plan.tsv scripts/eco_wires_picture.py,))
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO3)_wires.png: $(STAMPS)/eco3_picture
	python3 scripts/eco_wires_picture.py --def $(ECO3_RESULTS)/6_final.def --plan $(ECO3_RESULTS)/plan.tsv \
	  --lef $(CELL_LEF_FILE) --output $@

$(eval $(call stamp,eco3_route_picture,$(ECO3_RESULTS)/6_final.def flow/picture.tcl,))
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO3)_route.png: $(STAMPS)/eco3_route_picture
	$(call picture,$(ECO3_RESULTS)/6_final.def,$@)

.PHONY: eco3 eco3-gds
eco3: $(ECO3_REPORTS)/6_eco_timing.txt $(ECO3_RESULTS)/1_2_yosys.v

eco3-gds: eco3 $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO3)_route.png $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO3)_wires.png
	$(MAKE) --no-print-directory ECO_VARIANT=$(ECO3) FUNCTIONAL_ECO=1 $(ECO3_RESULTS)/6_final.gds

# The frozen comparison excepts the new register from the clock tree by name. This checks that the name is the
# plan's flip-flop, which is the only spare that the plan gives a clock.
.PHONY: eco3-frozen
eco3-frozen: $(ECO3_RESULTS)/plan.tsv
	flop=$$(awk -F '\t' '$$1 == "connect" && $$3 == "CLK" {print $$2}' $<); \
	test "$$(echo "$$flop" | wc -w)" -eq 1 || { echo "FAIL frozen exceptions: the plan clocks '$$flop'"; exit 1; }; \
	grep -qx "except = \[\"$$flop\"\]" signoff/$(DESIGN_NAME)_$(ECO3).toml \
	  || { echo "FAIL frozen exceptions: signoff/$(DESIGN_NAME)_$(ECO3).toml does not except $$flop alone"; exit 1; }; \
	echo "frozen exceptions: the clock tree's one exception is $$flop, the plan's register"

# Release 1.2: clusters of spare cells laid into the routed release 1.1 design, so that a later small fix needs
# new metal only. Its RTL is release 1.1's.
ECO2 = eco2
ECO2_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO2)
ECO2_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO2)
ECO2_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO2)
ORFS_ECO2 = $(ORFS) FLOW_VARIANT=$(ECO2)
SPARE_LEF_FILES = $(CELL_LEF_FILE) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(ADDITIONAL_LEFS)

# cluster centres over the release 1.1 cells, and the spares and ties of each
$(eval $(call stamp,eco2_plan,$(ECO1_RESULTS)/6_final.def scripts/spare_plan.py,SPARE_LEF_FILES))
$(ECO2_RESULTS)/clusters.tsv $(ECO2_RESULTS)/spares.tsv &: $(STAMPS)/eco2_plan
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	python3 scripts/spare_plan.py plan --def $(ECO1_RESULTS)/6_final.def --lef $(SPARE_LEF_FILES) \
	  --clusters $(ECO2_RESULTS)/clusters.tsv --cells $(ECO2_RESULTS)/spares.tsv --report $(ECO2_REPORTS)/plan.txt \
	  2>&1 | tee $(ECO2_LOGS)/plan.log

# the spares placed with every release 1.1 cell locked, tied, routed incrementally, fillers back
$(eval $(call stamp,eco2_layout,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.spef \
  $(ECO2_RESULTS)/spares.tsv flow/spare_eco.tcl scripts/spare_plan.py $(ECO_SDC_FILES) $(FASTROUTE_TCL), \
  $(DESIGN_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS)))
$(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco2_layout
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	rm -f $@
	$(call core_spef,$(ECO1_RESULTS)/6_final.spef,$(ECO2_RESULTS)/start_core.spef)
	$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DB=$(abspath $(ECO1_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(ECO2_RESULTS)/start_core.spef) \
	  ECO_SPARES=$(abspath $(ECO2_RESULTS)/spares.tsv) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO2_REPORTS)/6_eco.rpt) ECO_RESULT=$(abspath $@)
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.spef &: \
  $(ECO2_RESULTS)/6_1_fill.odb
	$(ORFS_ECO2) do-6_report

# timing of the result on its own extraction, in both modes at both corners, beside release 1.1's
$(ECO2_REPORTS)/6_eco_timing.txt: $(ECO2_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_final.odb
	$(call core_spef,$(ECO2_RESULTS)/6_final.spef,$(ECO2_RESULTS)/6_final_core.spef)
	$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_final \
	  ECO_DB=$(abspath $(ECO2_RESULTS)/6_final.odb) ECO_SPEF_SLOW=$(abspath $(ECO2_RESULTS)/6_final_core.spef) \
	  ECO_SPEF_FAST=$(abspath $(ECO2_RESULTS)/6_final_core.spef) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO2_REPORTS)/6_eco_final.rpt) ECO_CHECK_ONLY=1
	grep -h -A5 '^before' $(ECO2_REPORTS)/6_eco.rpt > $@
	grep -h -A5 '^after' $(ECO2_REPORTS)/6_eco_final.rpt >> $@
	grep -h 'spares:\|placement:\|nets routed\|fillers:\|violations\|run time' $(ECO2_REPORTS)/6_eco.rpt \
	  $(ECO2_REPORTS)/6_eco_final.rpt >> $@
	@cat $@
	@grep -qx '0 violations' $(ECO2_REPORTS)/6_eco_final.rpt \
	  || { rm $@; echo "eco2: violations left, see $(ECO2_REPORTS)/6_eco_final_paths.txt"; exit 1; }

# every planned spare in the result, tied and open, and every cell within reach of a cluster
$(ECO2_REPORTS)/spares.txt $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO2)_spares.png &: $(ECO2_RESULTS)/6_final.def \
  $(ECO2_RESULTS)/clusters.tsv scripts/spare_plan.py
	python3 scripts/spare_plan.py check --def $(ECO2_RESULTS)/6_final.def --lef $(SPARE_LEF_FILES) \
	  --clusters $(ECO2_RESULTS)/clusters.tsv --report $(ECO2_REPORTS)/spares.tmp \
	  --picture $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO2)_spares.png 2>&1 | tee $(ECO2_LOGS)/spares.log
	mv $(ECO2_REPORTS)/spares.tmp $(ECO2_REPORTS)/spares.txt

.PHONY: eco2 eco2-gds
eco2: $(ECO2_REPORTS)/6_eco_timing.txt $(ECO2_REPORTS)/spares.txt

eco2-gds: eco2 $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO2)_route.png $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO2)_spares.png
	$(MAKE) --no-print-directory ECO_VARIANT=$(ECO2) FUNCTIONAL_ECO=1 $(ECO2_RESULTS)/6_final.gds

$(eval $(call stamp,eco2_route_picture,$(ECO2_RESULTS)/6_final.def flow/picture.tcl,))
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO2)_route.png: $(STAMPS)/eco2_route_picture
	$(call picture,$(ECO2_RESULTS)/6_final.def,$@)

# The frozen comparison excepts the spares by the name pattern in the configuration, since the spare flip-flops
# count as new on the clock tree. This checks that the result adds only spares and fillers and takes out only
# fillers, so that the pattern hides nothing else.
.PHONY: eco2-frozen
eco2-frozen: $(ECO2_RESULTS)/6_final.def
	grep -q '^except = \["spare_\*"\]' signoff/$(DESIGN_NAME)_$(ECO2).toml \
	  || { echo "FAIL frozen exceptions: signoff/$(DESIGN_NAME)_$(ECO2).toml does not except spare_*"; exit 1; }
	awk 'FNR == 1 {file++} /^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" {seen[$$2] += file} \
	  END {for (name in seen) { \
	    if (seen[name] == 1 && name !~ /^(ECO1_)?FILLER_/) {print "taken out: " name; bad++} \
	    if (seen[name] == 2 && name !~ /^(spare_|ECO2_FILLER_)/) {print "added: " name; bad++}} \
	    if (file != 2 || length(seen) == 0) {print "unread DEF"; bad++} \
	    if (bad) {print "FAIL frozen exceptions: " bad " cells outside the spare pattern"; exit 1} \
	    print "frozen exceptions: the result adds only spares and fillers and takes out only fillers"}' \
	  $(ECO1_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def

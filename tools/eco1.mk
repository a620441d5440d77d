# Release 1.1: the lock hysteresis, as a functional ECO on the routed release 1.0 design. The patch applies to a
# copy of the RTL, testbench and model; synthesis of that copy gives the netlist whose changed cones are brought
# into the 1.0 database.
ECO1 = eco1
ECO1_SRC = build/$(ECO1)/src
ECO1_PATCH = eco/lock_hysteresis.patch
ECO1_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO1)
ECO1_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO1)
ECO1_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO1)
ECO1_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO1_RTL_FILES = $(ECO1_SRC)/rtl/artvin_pkg.sv $(filter-out %/artvin_pkg.sv,$(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.sv)))
ORFS_ECO1 = $(ORFS) FLOW_VARIANT=$(ECO1)
RELEASE_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco

$(eval $(call stamp,eco1_src,$(ECO1_PATCH) $(ECO1_SOURCES),))
$(ECO1_SRC)/applied: $(STAMPS)/eco1_src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	cd $(ECO1_SRC) && sha256sum rtl/*.sv > applied

# synthesis of the patched RTL, as for release 1.0, redone when the patched RTL differs, which the checksums in
# the applied file show
$(eval $(call stamp,eco1_synth,$(ECO1_SRC)/applied $(FLOW_SDC_FILES) tools/synth.tcl,DESIGN_NAME SLOW_LIB_FILES))
$(ECO1_RESULTS)/1_2_yosys.v: $(STAMPS)/eco1_synth
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" TECH_LEF=$(TECH_LEF_FILE) CELL_LEFS="$(CELL_LEF_FILE)" \
	  $(SYNTHESIS) tools/synth.tcl $@ $(ECO1_REPORTS) 2>&1 | tee $(ECO1_LOGS)/1_2_synthesis.log

# the patch: changed cones of the new netlist, cut where the routed design has the same function
$(eval $(call stamp,eco1_patch,$(RELEASE_RESULTS)/6_final.v $(RELEASE_RESULTS)/6_final.def $(ECO1_RESULTS)/1_2_yosys.v \
  scripts/eco_patch.py,SLOW_LIB_FILES SCAN_FLOP_MAP))
$(ECO1_RESULTS)/patch.tsv: $(STAMPS)/eco1_patch
	python3 scripts/eco_patch.py --routed $(RELEASE_RESULTS)/6_final.v --def $(RELEASE_RESULTS)/6_final.def \
	  --new $(ECO1_RESULTS)/1_2_yosys.v --liberty $(SLOW_LIB_FILES) --scan-map $(SCAN_FLOP_MAP) \
	  --keep 'u_io_scan_out_*' --patch $@ --report $(ECO1_REPORTS)/patch.txt 2>&1 | tee $(ECO1_LOGS)/patch.log

# the patch laid into the routed database, placed, stitched, repaired and routed again
$(eval $(call stamp,eco1_layout,$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/patch.tsv \
  flow/functional_eco.tcl $(ECO_SDC_FILES) $(FASTROUTE_TCL),$(DESIGN_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) \
  ECO_HOLD_SLACK_MARGIN))
$(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco1_layout
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	rm -f $@
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DB=$(abspath $(RELEASE_RESULTS)/6_final.odb) ECO_PATCH=$(abspath $(ECO1_RESULTS)/patch.tsv) \
	  ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) ECO_REPORT=$(abspath $(ECO1_REPORTS)/6_eco.rpt) ECO_RESULT=$(abspath $@)
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef &: \
  $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS_ECO1) do-6_report

# timing of the result on its own extraction, in both modes at both corners
$(ECO1_REPORTS)/6_eco_timing.txt: $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.odb
	$(call core_spef,$(ECO1_RESULTS)/6_final.spef,$(ECO1_RESULTS)/6_final_core.spef)
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_final \
	  ECO_DB=$(abspath $(ECO1_RESULTS)/6_final.odb) ECO_SPEF_SLOW=$(abspath $(ECO1_RESULTS)/6_final_core.spef) \
	  ECO_SPEF_FAST=$(abspath $(ECO1_RESULTS)/6_final_core.spef) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO1_REPORTS)/6_eco_final.rpt) ECO_CHECK_ONLY=1
	grep -h -A5 '^after' $(ECO1_REPORTS)/6_eco_final.rpt > $@
	grep -h 'violations\|run time' $(ECO1_REPORTS)/6_eco_final.rpt >> $@
	@cat $@
	@grep -qx '0 violations' $(ECO1_REPORTS)/6_eco_final.rpt \
	  || { rm $@; echo "eco1: violations left, see $(ECO1_REPORTS)/6_eco_final_paths.txt"; exit 1; }

# GDS and picture by the release 1.0 rules, run on this result
.PHONY: eco1 eco1-gds
eco1: $(ECO1_REPORTS)/6_eco_timing.txt

eco1-gds: eco1 $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO1)_route.png $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO1)_patch.png
	$(MAKE) --no-print-directory ECO_VARIANT=$(ECO1) FUNCTIONAL_ECO=1 $(ECO1_RESULTS)/6_final.gds

$(eval $(call stamp,eco1_route_picture,$(ECO1_RESULTS)/6_final.def flow/picture.tcl,))
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO1)_route.png: $(STAMPS)/eco1_route_picture
	$(call picture,$(ECO1_RESULTS)/6_final.def,$@)

# The frozen comparison's exceptions follow from the layout stage. The committed list must equal the one this
# result gives; make eco1-frozen-update renews it.
ECO1_FROZEN = signoff/$(DESIGN_NAME)_$(ECO1).frozen.toml
.PHONY: eco1-frozen eco1-frozen-update
$(ECO1_REPORTS)/frozen.toml: $(ECO1_RESULTS)/6_1_fill.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py --removed $(ECO1_REPORTS)/6_eco_removed.txt \
	  --clock-tree $(ECO1_REPORTS)/6_eco_clock_tree.txt --output $@

eco1-frozen: $(ECO1_REPORTS)/frozen.toml
	cmp -s $< $(ECO1_FROZEN) || { diff $(ECO1_FROZEN) $< | head -5; \
	  echo "FAIL frozen exceptions: $(ECO1_FROZEN) differs from this layout's, see make eco1-frozen-update"; exit 1; }

eco1-frozen-update: $(ECO1_REPORTS)/frozen.toml
	cp $< $(ECO1_FROZEN)

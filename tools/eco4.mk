# Release 1.4: the restart and mode change mends, as a functional ECO on the routed release 1.3 design. The patch
# applies to a copy of release 1.3's RTL, testbench and model; synthesis of that copy gives the netlist whose changed
# cones are brought into the 1.3 database.
ECO4 = eco4
ECO4_SRC = build/$(ECO4)/src
ECO4_PATCH = eco/restart_fixes.patch
ECO4_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO4)
ECO4_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO4)
ECO4_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO4)
ECO4_RTL_FILES = $(ECO4_SRC)/rtl/artvin_pkg.sv $(filter-out %/artvin_pkg.sv,$(addprefix $(ECO4_SRC)/,$(wildcard rtl/*.sv)))
ORFS_ECO4 = $(ORFS) FLOW_VARIANT=$(ECO4)

# release 1.3's register that holds IRQ_ENABLE.ACTIVE_LOW is a spare flip-flop of the metal-only ECO, so the new
# netlist's register takes its name; the other spares stay as they are
ECO4_SPARES = spare_*
ECO4_ALIASES = $(shell awk -F '\t' '$$1 == "connect" && $$3 == "CLK" {print "u_core/u_reg_file/irq_active_low=" $$2}' \
  $(ECO3_RESULTS)/plan.tsv 2>/dev/null)

$(eval $(call stamp,eco4_src,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO3_TESTS_PATCH) $(ECO4_PATCH) \
  $(ECO1_SOURCES),))
$(ECO4_SRC)/applied: $(STAMPS)/eco4_src $(ECO3_SRC)/applied
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO4_SRC)/
	patch -p1 -d $(ECO4_SRC) --no-backup-if-mismatch < $(ECO4_PATCH)
	cd $(ECO4_SRC) && sha256sum rtl/*.sv > applied

# synthesis of the patched RTL, as for release 1.0
$(eval $(call stamp,eco4_synth,$(ECO4_SRC)/applied $(FLOW_SDC_FILES) tools/synth.tcl,DESIGN_NAME SLOW_LIB_FILES))
$(ECO4_RESULTS)/1_2_yosys.v: $(STAMPS)/eco4_synth
	mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS) $(ECO4_LOGS)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(ECO4_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" TECH_LEF=$(TECH_LEF_FILE) CELL_LEFS="$(CELL_LEF_FILE)" \
	  $(SYNTHESIS) tools/synth.tcl $@ $(ECO4_REPORTS) 2>&1 | tee $(ECO4_LOGS)/1_2_synthesis.log

# Release 1.3's stages and GDS are finished before release 1.4 starts from them: under make -j, release 1.3's own
# make for its GDS and this one once built release 1.3's layout stage at the same time, and one removed the
# other's database (a clean make signoff of commit 9b7a2b2).
$(STAMPS)/eco4_patch $(STAMPS)/eco4_layout: | eco3-gds

# the patch: changed cones of the new netlist, cut where the routed release 1.3 design has the same function
$(eval $(call stamp,eco4_patch,$(ECO3_RESULTS)/6_final.v $(ECO3_RESULTS)/6_final.def $(ECO3_RESULTS)/plan.tsv \
  $(ECO4_RESULTS)/1_2_yosys.v scripts/eco_patch.py,SLOW_LIB_FILES SCAN_FLOP_MAP ECO4_SPARES))
$(ECO4_RESULTS)/patch.tsv: $(STAMPS)/eco4_patch
	python3 scripts/eco_patch.py --routed $(ECO3_RESULTS)/6_final.v --def $(ECO3_RESULTS)/6_final.def \
	  --new $(ECO4_RESULTS)/1_2_yosys.v --liberty $(SLOW_LIB_FILES) --scan-map $(SCAN_FLOP_MAP) \
	  --keep 'u_io_scan_out_*' --spares '$(ECO4_SPARES)' --alias $(ECO4_ALIASES) --draws 32 --prefix eco4_ \
	  --patch $@ --report $(ECO4_REPORTS)/patch.txt 2>&1 | tee $(ECO4_LOGS)/patch.log

# the patch laid into the routed database, placed, stitched, repaired and routed again
$(eval $(call stamp,eco4_layout,$(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/patch.tsv \
  flow/functional_eco.tcl $(ECO_SDC_FILES) $(FASTROUTE_TCL),$(DESIGN_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) \
  ECO_HOLD_SLACK_MARGIN))
$(ECO4_RESULTS)/6_1_fill.odb $(ECO4_RESULTS)/6_1_fill.sdc &: $(STAMPS)/eco4_layout
	mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS) $(ECO4_LOGS)
	rm -f $@
	$(ORFS_ECO4) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_PREFIX=eco4_ \
	  ECO_DB=$(abspath $(ECO3_RESULTS)/6_final.odb) ECO_PATCH=$(abspath $(ECO4_RESULTS)/patch.tsv) \
	  ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) ECO_REPORT=$(abspath $(ECO4_REPORTS)/6_eco.rpt) ECO_RESULT=$(abspath $@)
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_1_fill.sdc

$(ECO4_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_final.def $(ECO4_RESULTS)/6_final.v $(ECO4_RESULTS)/6_final.spef &: \
  $(ECO4_RESULTS)/6_1_fill.odb
	$(ORFS_ECO4) do-6_report

# Sign-off read five of the ECO's new paths up to 0.11 ns short of setup that the flow's extraction passed, because
# the new cells stand further apart than synthesis assumed. A repair on sign-off's own extraction of the routed
# result, which may change only the ECO's own cells and add buffers, writes the release into a variant of its own.
ECO4_REPAIR = $(ECO4)_repair
ECO4_REPAIR_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(ECO4_REPAIR)
ECO4_REPAIR_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(ECO4_REPAIR)
ECO4_REPAIR_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(ECO4_REPAIR)
ORFS_ECO4_REPAIR = $(ORFS) FLOW_VARIANT=$(ECO4_REPAIR)
ECO4_SIGNOFF = build/$(ECO4)/signoff-parasitics
ECO4_SETUP_SLACK_MARGIN = 0.05

$(eval $(call stamp,eco4_parasitics,$(ECO4_RESULTS)/6_final.def signoff/$(DESIGN_NAME)_$(ECO4).toml,))
$(ECO4_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO4_SIGNOFF)/parasitics/fast_1p32V_m40C.spef &: $(STAMPS)/eco4_parasitics
	mkdir -p $(ECO4_REPAIR_LOGS)
	signoff run signoff/$(DESIGN_NAME)_$(ECO4).toml --only parasitics -D layout=$(ECO4_RESULTS) --out $(ECO4_SIGNOFF) \
	  -j $(NUM_CORES) 2>&1 | tee $(ECO4_REPAIR_LOGS)/6_signoff_parasitics.log
	grep -q '^PASS  parasitics' $(ECO4_REPAIR_LOGS)/6_signoff_parasitics.log

$(eval $(call stamp,eco4_repair,$(ECO4_RESULTS)/6_final.odb $(ECO4_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  $(ECO4_SIGNOFF)/parasitics/fast_1p32V_m40C.spef flow/eco.tcl $(ECO_SDC_FILES) $(FASTROUTE_TCL),$(DESIGN_SETTINGS) \
  $(GRT_SETTINGS) $(ROUTE_SETTINGS) ECO_HOLD_SLACK_MARGIN ECO4_SETUP_SLACK_MARGIN))
$(ECO4_REPAIR_RESULTS)/6_1_fill.odb: $(STAMPS)/eco4_repair
	mkdir -p $(ECO4_REPAIR_RESULTS) $(ECO4_REPAIR_REPORTS) $(ECO4_REPAIR_LOGS)
	rm -f $@
	$(ORFS_ECO4_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_OWN_PREFIX=eco4_ \
	  SETUP_SLACK_MARGIN=$(ECO4_SETUP_SLACK_MARGIN) ECO_DB=$(abspath $(ECO4_RESULTS)/6_final.odb) \
	  ECO_SPEF_SLOW=$(abspath $(ECO4_SIGNOFF)/parasitics/slow_1p08V_125C.spef) \
	  ECO_SPEF_FAST=$(abspath $(ECO4_SIGNOFF)/parasitics/fast_1p32V_m40C.spef) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO4_REPAIR_REPORTS)/6_eco.rpt) ECO_RESULT=$(abspath $@)
	cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_REPAIR_RESULTS)/6_1_fill.sdc

$(ECO4_REPAIR_RESULTS)/6_final.odb $(ECO4_REPAIR_RESULTS)/6_final.def $(ECO4_REPAIR_RESULTS)/6_final.v \
  $(ECO4_REPAIR_RESULTS)/6_final.spef &: $(ECO4_REPAIR_RESULTS)/6_1_fill.odb
	$(ORFS_ECO4_REPAIR) do-6_report

# timing of the result on its own extraction, in both modes at both corners
$(ECO4_REPAIR_REPORTS)/6_eco_timing.txt: $(ECO4_REPAIR_RESULTS)/6_final.spef $(ECO4_REPAIR_RESULTS)/6_final.odb
	$(call core_spef,$(ECO4_REPAIR_RESULTS)/6_final.spef,$(ECO4_REPAIR_RESULTS)/6_final_core.spef)
	$(ORFS_ECO4_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_final \
	  ECO_DB=$(abspath $(ECO4_REPAIR_RESULTS)/6_final.odb) ECO_SPEF_SLOW=$(abspath $(ECO4_REPAIR_RESULTS)/6_final_core.spef) \
	  ECO_SPEF_FAST=$(abspath $(ECO4_REPAIR_RESULTS)/6_final_core.spef) ECO_SDC_DIR=$(abspath $(ECO_SDC_DIR)) \
	  ECO_REPORT=$(abspath $(ECO4_REPAIR_REPORTS)/6_eco_final.rpt) ECO_CHECK_ONLY=1
	grep -h -A5 '^before\|^after' $(ECO4_REPAIR_REPORTS)/6_eco.rpt $(ECO4_REPAIR_REPORTS)/6_eco_final.rpt > $@
	grep -h 'violations\|cells:\|nets routed\|run time\|nothing' $(ECO4_REPAIR_REPORTS)/6_eco.rpt \
	  $(ECO4_REPAIR_REPORTS)/6_eco_final.rpt >> $@
	@cat $@
	@grep -qx '0 violations' $(ECO4_REPAIR_REPORTS)/6_eco_final.rpt \
	  || { rm $@; echo "eco4: violations left, see $(ECO4_REPAIR_REPORTS)/6_eco_final_paths.txt"; exit 1; }

# GDS and pictures by the release 1.0 rules, run on the repaired result
.PHONY: eco4 eco4-gds
eco4: $(ECO4_REPAIR_REPORTS)/6_eco_timing.txt

eco4-gds: eco4 $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO4)_route.png $(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO4)_patch.png
	$(MAKE) --no-print-directory ECO_VARIANT=$(ECO4_REPAIR) FUNCTIONAL_ECO=1 $(ECO4_REPAIR_RESULTS)/6_final.gds

$(eval $(call stamp,eco4_route_picture,$(ECO4_REPAIR_RESULTS)/6_final.def flow/picture.tcl,))
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO4)_route.png: $(STAMPS)/eco4_route_picture
	$(call picture,$(ECO4_REPAIR_RESULTS)/6_final.def,$@)

# The frozen comparison's exceptions follow from the layout stage. The committed list must equal the one this
# result gives; make eco4-frozen-update renews it.
ECO4_FROZEN = signoff/$(DESIGN_NAME)_$(ECO4).frozen.toml
.PHONY: eco4-frozen eco4-frozen-update
$(ECO4_REPORTS)/frozen.toml: $(ECO4_RESULTS)/6_1_fill.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py --removed $(ECO4_REPORTS)/6_eco_removed.txt \
	  --clock-tree $(ECO4_REPORTS)/6_eco_clock_tree.txt --release 1.4 --start 1.3 --target $(ECO4) --output $@

eco4-frozen: $(ECO4_REPORTS)/frozen.toml
	cmp -s $< $(ECO4_FROZEN) || { diff $(ECO4_FROZEN) $< | head -5; \
	  echo "FAIL frozen exceptions: $(ECO4_FROZEN) differs from this layout's, see make eco4-frozen-update"; exit 1; }

eco4-frozen-update: $(ECO4_REPORTS)/frozen.toml
	cp $< $(ECO4_FROZEN)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

FLOW_BUILD ?= build/flow
RTL_FILES ?= rtl/artvin_pkg.sv $(filter-out rtl/artvin_pkg.sv,$(wildcard rtl/*.sv))
SDC_DIR ?= constraints
SYNTH_SDC_FILE = $(SDC_DIR)/flow.sdc
FLOW_CONFIG = flow/config.mk
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

# The compact derivative runs the same stages on release 1.4's sources, with its own outline and settings, into a
# build folder of its own (make COMPACT=1 STAGE, or the compact targets below).
ifneq ($(COMPACT),)
FLOW_CONFIG = flow/compact.mk
FLOW_BUILD = build/compact
RTL_FILES = build/eco4/src/rtl/artvin_pkg.sv \
  $(filter-out build/eco4/src/rtl/artvin_pkg.sv,$(addprefix build/eco4/src/,$(wildcard rtl/*.sv)))
SIGNOFF_CONFIG = signoff/artvin_chip_compact.toml
PLACE_HOOK_FILES = flow/scan_stitch.tcl flow/spare_cells.tcl scripts/spare_floorplan.py scripts/spare_plan.py
PLACE_EXTRA_SETTINGS = SPARE_CLUSTERS SPARE_MACRO_HALO
GRT_HOOK_FILES = flow/antennas.tcl
UTILIZATION_ARGS = --target $(CORE_UTILIZATION_TARGET) --tolerance 0 --above 1 --spares
# Its rows hold few fillers, whose GatPoly kept the released die above the kit's 15% global minimum, so GatPoly fill
# also covers the Activ fill squares (12.4% without, run record of sign-off run 10).
CHIP_GDS_ARGS = --stacked-gatpoly
# The ECO stage repairs against sign-off's own extraction of the routed design, which read a front-end path of
# release 1.4's layout 0.35 ns slower than the flow's extraction (run record of sign-off run 12).
ECO_SIGNOFF = $(FLOW_BUILD)/signoff-parasitics
endif

# The speed grade runs the same stages on its own sources, release 1.4's with the grade's RTL patch, with its own
# constraints, outline and settings, into a build folder of its own (make GRADE=1 STAGE, or the grade125 targets).
GRADE_SRC = build/grade125/src
GRADE_PATCH = grade125/rtl.patch
# files that the grade's patch adds to release 1.4's sources
GRADE_NEW_RTL = rtl/reset_stage.sv
ifneq ($(GRADE),)
FLOW_CONFIG = flow/grade125.mk
FLOW_BUILD = build/grade125/flow
SDC_DIR = constraints/grade125
ECO_SDC_DIR = constraints/grade125
RTL_FILES = $(GRADE_SRC)/rtl/artvin_pkg.sv \
  $(filter-out $(GRADE_SRC)/rtl/artvin_pkg.sv,$(addprefix $(GRADE_SRC)/,$(wildcard rtl/*.sv) $(GRADE_NEW_RTL)))
SIGNOFF_CONFIG = signoff/artvin_chip_125.toml
DESIGN_JSON = designs/artvin_chip_125.json
PLACE_HOOK_FILES = flow/scan_stitch.tcl flow/reset_stages.tcl flow/status_registers.tcl flow/spare_cells.tcl \
  scripts/spare_floorplan.py scripts/spare_plan.py
PLACE_EXTRA_SETTINGS = SPARE_CLUSTERS SPARE_MACRO_HALO STATUS_PADS STATUS_PAD_BUFFER
GRT_HOOK_FILES = flow/antennas.tcl
BUDGET_SECTION = Board timing budgets at 8 ns
ECO_SIGNOFF = $(FLOW_BUILD)/signoff-parasitics
endif

include $(FLOW_CONFIG)

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF_FILE = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF_FILE = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PICTURE_LEF_FILES = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                    $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(ADDITIONAL_LEFS)

include tools/flow.mk

# sign-off's extraction of the routed design before the ECO stage, for the parts whose ECO reads it
ifneq ($(ECO_SIGNOFF),)
$(eval $(call stamp,signoff_parasitics,$(RESULTS)/6_final.def $(SIGNOFF_CONFIG),))
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) &: $(STAMPS)/signoff_parasitics
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=$(RESULTS) --out $(ECO_SIGNOFF) -j $(NUM_CORES) \
	  2>&1 | tee $(LOGS)/6_signoff_parasitics.log
	grep -q '^PASS  parasitics' $(LOGS)/6_signoff_parasitics.log
endif
include tools/eco1.mk
include tools/eco2.mk
include tools/eco3.mk
include tools/eco4.mk
include tools/pins.mk

# Release 1.2: release 1.1's sources with the testbench cases of the manual's errata, and spare cells laid into the
# routed release 1.1 design. Its RTL must stay release 1.1's, because its netlist is release 1.1's synthesis.
ECO2_SRC = build/$(ECO2)/src
ECO2_PATCH = eco/errata_tests.patch

$(eval $(call stamp,eco2_src,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO1_SOURCES),))
$(ECO2_SRC)/applied: $(STAMPS)/eco2_src $(ECO1_SRC)/applied
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO2_PATCH)
	cd $(ECO2_SRC) && sha256sum rtl/*.sv > applied
	cmp -s $@ $(ECO1_SRC)/applied || { rm $@; echo "FAIL release 1.2 sources: the RTL differs from release 1.1's"; exit 1; }

# Release 1.3: release 1.2's sources with the irq polarity patch, whose RTL changes the register file only, and the
# testbench runs of three corners of the manual's mode and restart rules
ECO3_TESTS_PATCH = eco/errata_corners.patch
$(eval $(call stamp,eco3_src,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO3_TESTS_PATCH) $(ECO1_SOURCES),))
$(ECO3_SRC)/applied: $(STAMPS)/eco3_src $(ECO2_SRC)/applied
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO3_SRC)/
	patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $(ECO3_PATCH)
	patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $(ECO3_TESTS_PATCH)
	cd $(ECO3_SRC) && sha256sum rtl/*.sv > applied.tmp
	diff $(ECO2_SRC)/applied $(ECO3_SRC)/applied.tmp | grep '^[<>]' | grep -v ' rtl/reg_file.sv$$' \
	  && { echo "FAIL release 1.3 sources: the patch changes RTL beyond the register file"; exit 1; } || true
	mv $(ECO3_SRC)/applied.tmp $@

# Speed grade: release 1.4's sources with the grade's RTL patch, which changes the RTL only. Its testbench and model
# must stay release 1.4's.
$(eval $(call stamp,grade_src,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO3_TESTS_PATCH) $(ECO4_PATCH) $(GRADE_PATCH) \
  $(ECO1_SOURCES),))
$(GRADE_SRC)/applied: $(STAMPS)/grade_src $(ECO4_SRC)/applied
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(ECO4_SRC)/model $(GRADE_SRC)/
	test ! -s $(GRADE_PATCH) || patch -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $(GRADE_PATCH)
	cd $(ECO4_SRC) && sha256sum tb/* model/* > $(CURDIR)/$(GRADE_SRC)/bench.release
	cd $(GRADE_SRC) && sha256sum -c --quiet bench.release \
	  || { echo "FAIL grade sources: the patch changes release 1.4's testbench or model"; exit 1; }
	cd $(GRADE_SRC) && sha256sum rtl/*.sv > applied

# release 1.4 bench on release 1.4's RTL and on the grade's, every pin compared at the grade's period and at 10 ns.
# At 8 ns the unchanged bench fails some runs on release 1.4's RTL itself, so the rule asks for the same verdicts.
.PHONY: grade125-pins
grade125-pins: $(ECO4_SRC)/applied $(GRADE_SRC)/applied
	for period in 8 10; do \
	  $(MAKE) --no-print-directory PINS_DESIGN=designs/$(DESIGN_NAME)_$(ECO4).json PINS_OUT=build/grade125/pins/$$period \
	    PINS_RULE=exact PINS_PLUSARGS=+period_ns=$$period \
	    PINS_ECO_RTL='$$(subst $(ECO4_SRC)/,$(GRADE_SRC)/,$$(PINS_RTL)) $(addprefix $(GRADE_SRC)/,$(GRADE_NEW_RTL))' \
	    eco1-pins || exit 1; \
	done

# release 1.2 bench on the release 1.2 RTL and on release 1.3's, every pin compared
.PHONY: eco3-pins
eco3-pins: $(ECO2_SRC)/applied $(ECO3_SRC)/applied
	$(MAKE) --no-print-directory PINS_DESIGN=designs/$(DESIGN_NAME)_$(ECO2).json PINS_OUT=build/$(ECO3)/pins PINS_RULE=active-low \
	  PINS_ECO_RTL='$$(subst $(ECO2_SRC)/,$(ECO3_SRC)/,$$(PINS_RTL))' eco1-pins

.PHONY: synth floorplan place cts grt route gds clean
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def $(REPORTS)/3_place_func_slow.rpt $(FLOW_BUILD)/$(DESIGN_NAME)_place.png
cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_cts_timing.txt
grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/5_grt_timing.txt
route: grt $(RESULTS)/6_final.def $(REPORTS)/6_final_timing.txt
gds: route eco $(ECO_RESULTS)/6_final.gds $(FLOW_BUILD)/$(DESIGN_NAME)_route.png

clean:
	rm -rf $(FLOW_BUILD)

# pictures from DEF, which the viewer reads
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEF_FILES)" PICTURE_DEF=$(1) PICTURE=$(2) \
  $(VIEWER) -no_splash -exit flow/picture.tcl

$(eval $(call stamp,place_picture,$(RESULTS)/3_place.def flow/picture.tcl,))
$(FLOW_BUILD)/$(DESIGN_NAME)_place.png: $(STAMPS)/place_picture
	$(call picture,$(RESULTS)/3_place.def,$@)

# stamps of a variant other than the release 1.0 ECO carry its name
VARIANT_STAMP = $(if $(filter eco,$(ECO_VARIANT)),,$(ECO_VARIANT)_)

$(eval $(call stamp,route_picture,$(ECO_RESULTS)/6_final.def flow/picture.tcl,))
$(FLOW_BUILD)/$(DESIGN_NAME)_route.png: $(STAMPS)/route_picture
	$(call picture,$(ECO_RESULTS)/6_final.def,$@)

# the release 1.1 ECO's cells over the region they occupy, from the DEFs of both releases
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO1)_patch.png: $(ECO1_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(ECO_RESULTS)/6_final.def --result $(ECO1_RESULTS)/6_final.def \
	  --lef $(CELL_LEF_FILE) --scale 1.5 --output $@

# the same for release 1.4's cells over release 1.3's layout
$(FLOW_BUILD)/$(DESIGN_NAME)_$(ECO4)_patch.png: $(ECO4_REPAIR_RESULTS)/6_final.def $(ECO3_RESULTS)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(ECO3_RESULTS)/6_final.def --result $(ECO4_REPAIR_RESULTS)/6_final.def \
	  --lef $(CELL_LEF_FILE) --scale 1.5 --output $@

# chip GDS from the ECO's result: the cells' layouts streamed onto the routed design, then the kit's seal ring and
# the project's fill in its top cell
$(eval $(call stamp,$(VARIANT_STAMP)gds_merge,$(ECO_RESULTS)/6_final.def,ADDITIONAL_GDS))
$(ECO_RESULTS)/6_1_merged.gds: $(STAMPS)/$(VARIANT_STAMP)gds_merge
	$(ORFS_ECO) do-klayout_tech do-klayout do-gds-merged

SEAL_RING_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
$(eval $(call stamp,$(VARIANT_STAMP)seal_ring,$(ECO_RESULTS)/6_final.def $(SEAL_RING_SCRIPT),))
$(ECO_RESULTS)/6_seal_ring.gds: $(STAMPS)/$(VARIANT_STAMP)seal_ring
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r $(SEAL_RING_SCRIPT) \
	  $$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/-rd width=\1e-3 -rd height=\2e-3/p' $(ECO_RESULTS)/6_final.def) \
	  -rd output=$(abspath $@) 2>&1 | tee $(ECO_LOGS)/6_seal_ring.log

# The fill is the project's own, in tiles, and not the kit's filler.py. On this die the kit's script grew past 20 GB
# in 19 minutes before laying any fill, and without its Activ and GatPoly step it left 10 to 12 windows of the core
# under the 25% metal density of M2Fil.h to M5Fil.h in the kit's DRC deck.
$(eval $(call stamp,$(VARIANT_STAMP)gds,$(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_seal_ring.gds flow/chip_gds.py,\
  CHIP_GDS_ARGS))
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/$(VARIANT_STAMP)gds
	python3 flow/chip_gds.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_seal_ring.gds $@ $(ECO_REPORTS)/6_fill.txt \
	  --threads $(NUM_CORES) $(CHIP_GDS_ARGS) 2>&1 | tee $(ECO_LOGS)/6_chip_gds.log

# checks on the placed design, and the run on every landing
include tools/checks.mk

CI_LOGS = build/ci

# The benches of release 1.0 and of the patched sources of releases 1.1 to 1.3, release 1.3's runs beyond its
# sign-off bench, and the comparisons of the pins of the 1.0 and 1.1 RTLs under the 1.0 bench and of the 1.2 and 1.3
# RTLs under the 1.2 bench, run beside the layout steps of the released part and of the compact part. Each part's
# layout steps read its one placed database, so its placement comes first among them. Each step's output goes to its
# own log, printed when the step ends.
CI_STEPS = bench bench-$(ECO1) bench-$(ECO2) bench-$(ECO3) bench-$(ECO3)-corners bench-$(ECO4) bench-$(ECO4)-corners \
  bench-$(ECO4)-before bench-grade125 $(ECO1)-pins $(ECO3)-pins check-doc-paths
.PHONY: ci check-doc-paths bench bench-$(ECO1) bench-$(ECO2) bench-$(ECO3) check-flow equiv early check-floorplan
ci: $(ECO1_SRC)/applied $(ECO2_SRC)/applied $(ECO3_SRC)/applied $(ECO4_SRC)/applied $(GRADE_SRC)/applied
	@mkdir -p $(CI_LOGS); \
	step() { start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 > $(CI_LOGS)/$$1.log 2>&1; then result=passed; else result=FAILED; fi; \
	  cat $(CI_LOGS)/$$1.log; echo "ci: $$1 $$result in $$(($$(date +%s) - start)) s" | tee $(CI_LOGS)/$$1.result; }; \
	layout() { step $$1place; grep -q passed $(CI_LOGS)/$$1place.result || return 0; \
	  for name in check-flow equiv early check-floorplan; do step $$1$$name & done; wait; }; \
	rm -f $(CI_LOGS)/*.result; for name in $(CI_STEPS); do step $$name & done; layout & layout compact- & layout grade125- & \
	wait; \
	passed=0; failed=0; \
	for name in $(CI_STEPS) {,compact-,grade125-}{place,check-flow,equiv,early,check-floorplan}; do \
	  if grep -qs passed $(CI_LOGS)/$$name.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	  test -f $(CI_LOGS)/$$name.result || echo "ci: $$name not run"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage -j 4

# every repository path that the README, the documents and the run records name exists
check-doc-paths:
	python3 scripts/check_doc_paths.py README.md doc/*.rst runs/*.rst tools/README.rst

$(ECO1)-pins: $(ECO1_SRC)/applied

bench-$(ECO1): $(ECO1_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_$(ECO1).toml --only lock,design,bench,mutants,coverage -j 4

bench-$(ECO2): $(ECO2_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_$(ECO2).toml --only lock,design,bench,mutants,coverage -j 4

bench-$(ECO3): $(ECO3_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_$(ECO3).toml --only lock,design,bench,mutants,coverage -j 4

bench-$(ECO4): $(ECO4_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_$(ECO4).toml --only lock,design,bench,mutants,coverage -j 4

# Release 1.3's runs beyond the sign-off bench, which holds twelve runs at most: ACTIVE_LOW alone (also run at the
# end of spi_sweep) and the three corners of the manual's mode and restart rules. A listed miss must fail, and the
# target fails if it passes, so that the list is kept true.
ECO3_CORNER_RUNS = irq_polarity mode_sync_late mode_held_by_map run_stop_disabled
ECO3_LISTED_MISSES = mode_held_by_map
ECO3_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' \
  designs/$(DESIGN_NAME)_$(ECO3).json)
# runs of a release's bench by name, each with its verdict; a listed miss must fail
corner_runs = mkdir -p build/$(1)/corners; \
	failed=0; \
	for run in $(2); do \
	  $(call simulate,artvin_tb,$(KIT_CELL_MODELS) $(4),+test=$$run) > build/$(1)/corners/$$run.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/$(1)/corners/$$run.log | tail -1); \
	  test $$status -eq 0 -a "$$verdict" = "BENCH PASS" && result=pass || result=fail; \
	  case " $(3) " in *" $$run "*) listed=yes;; *) listed=no;; esac; \
	  echo "$$run: $$result ($${verdict:-no verdict}), listed miss: $$listed"; \
	  test $$result = fail && grep -m 3 -E 'ERROR|error' build/$(1)/corners/$$run.log; \
	  if test $$listed = yes; then \
	    test $$result = fail -a -n "$$verdict" || { echo "FAIL corners: listed miss $$run gave '$${verdict:-no verdict}'"; failed=1; }; \
	  else test $$result = pass || failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "PASS corners: every run passes but the listed misses, which fail" \
	  || { echo "FAIL corners: see build/$(1)/corners"; exit 1; }

.PHONY: bench-$(ECO3)-corners
bench-$(ECO3)-corners: $(ECO3_SRC)/applied
	$(call corner_runs,$(ECO3),$(ECO3_CORNER_RUNS),$(ECO3_LISTED_MISSES),$(ECO3_BENCH_FILES))

# Release 1.4's runs beyond the sign-off bench: release 1.3's, and one for each case of the restart and mode change
# mends, each of which fails on release 1.3's RTL (make bench-eco4-before)
ECO4_NEW_RUNS = restart_enables restart_code_loop restart_code_map restart_write_edge restart_two_sources mode_after_waits
ECO4_CORNER_RUNS = $(ECO3_CORNER_RUNS) $(ECO4_NEW_RUNS)
ECO4_LISTED_MISSES = mode_held_by_map
ECO4_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' \
  designs/$(DESIGN_NAME)_$(ECO4).json)
.PHONY: bench-$(ECO4)-corners bench-$(ECO4)-before
bench-$(ECO4)-corners: $(ECO4_SRC)/applied
	$(call corner_runs,$(ECO4),$(ECO4_CORNER_RUNS),$(ECO4_LISTED_MISSES),$(ECO4_BENCH_FILES))

# the new runs on release 1.3's RTL with release 1.4's testbench and model, where each must fail
bench-$(ECO4)-before: $(ECO3_SRC)/applied $(ECO4_SRC)/applied
	$(call corner_runs,$(ECO4)-before,$(ECO4_NEW_RUNS),$(ECO4_NEW_RUNS),$(subst $(ECO4_SRC)/rtl/,$(ECO3_SRC)/rtl/,$(ECO4_BENCH_FILES)))

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(RESULTS)/3_place.def scripts/check_floorplan.tcl
	CHECK_LEFS="$(PICTURE_LEF_FILES)" CHECK_DEF=$< CHECK_CONFIG="$(filter-out $(FLOW_CONFIG),flow/config.mk) $(FLOW_CONFIG)" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/3_check_floorplan.log

# own sign-off checks, of what the sign-off command does not measure
CHECK_STAGE ?= 6_final
CHECK_RESULTS = $(if $(filter 6_final,$(CHECK_STAGE)),$(ECO_RESULTS),$(RESULTS))
CHECK_DEF = $(CHECK_RESULTS)/$(CHECK_STAGE).def
CHECK_NETLIST = $(CHECKS_BUILD)/netlist/$(CHECK_STAGE).v
CHECK_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(ADDITIONAL_LEFS)
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
CHECK_CURRENT_DIR ?= $(SIGNOFF_OUT)/ir

# Parasitics of a routed design come from the sign-off run and never from the router, whose extraction puts about
# 1.5 pF of pin metal on each bond pad's net. A placed design has none, and its checks estimate them.
ifeq ($(CHECK_STAGE),6_final)
CHECK_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
endif

CHECKS = check-scan check-xprop check-insertion check-utilization check-current check-budget check-kit-drc

# The checks read the flow's results and the sign-off run's files as they stand and never build them, so that a
# check run does not start the flow. A missing file fails the check.

.PHONY: checks $(CHECKS)
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	  echo "checks: $$check FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-scan: $(CHECK_NETLIST) $(CHECKS_BUILD)/cells.v scripts/scan_chains.py scripts/scan_cells.v scripts/scan_shift_tb.sv
	mkdir -p $(CHECKS_BUILD)/scan
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --table $(CHECKS_BUILD)/scan/chains.tsv \
	  --plusargs $(CHECKS_BUILD)/scan/chains.args
	$(call simulate,scan_shift_tb,$(CHECKS_BUILD)/cells.v scripts/scan_cells.v $(CHECK_NETLIST) \
	  scripts/scan_shift_tb.sv,$$(cat $(CHECKS_BUILD)/scan/chains.args)) > $(CHECKS_BUILD)/scan/simulation.log 2>&1; \
	  status=$$?; grep -E '^(chain|PASS|FAIL)|FAIL scan' $(CHECKS_BUILD)/scan/simulation.log; \
	  test $$status -eq 0 && grep -q '^PASS scan shift' $(CHECKS_BUILD)/scan/simulation.log \
	  || { echo "FAIL scan shift: see $(CHECKS_BUILD)/scan/simulation.log"; exit 1; }

# the RTL and the netlist, with the kit's cell models, which carry unknowns through their primitives
check-xprop: $(CHECK_NETLIST) scripts/xprop_tb.sv
	mkdir -p $(CHECKS_BUILD)/xprop
	for design in rtl netlist; do \
	  sources="$$(test $$design = rtl && echo $(DESIGN_FILES) || echo $(CHECK_NETLIST))"; \
	  $(call simulate,xprop_tb,$(KIT_CELL_MODELS) $$sources scripts/xprop_tb.sv,) \
	    > $(CHECKS_BUILD)/xprop/$$design.log 2>&1; status=$$?; \
	  echo "$$design: $$(grep -oE '(PASS|FAIL) control outputs.*' $(CHECKS_BUILD)/xprop/$$design.log || echo 'no verdict')"; \
	  test $$status -eq 0 && grep -q '^PASS control outputs' $(CHECKS_BUILD)/xprop/$$design.log \
	    || { grep ' is ' $(CHECKS_BUILD)/xprop/$$design.log | head -5; \
	         echo "FAIL control outputs after reset: see $(CHECKS_BUILD)/xprop/$$design.log"; exit 1; }; \
	done

# insertion delay from the clock pad at the slow corner
INSERTION_LIMIT_NS = 3.5
check-insertion: scripts/check_insertion.tcl
	mkdir -p $(CHECKS_BUILD)/insertion
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(SLOW_LIB_FILES)" CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(SDC_DIR)/func.sdc \
	  CHECK_SPEF="$(CHECK_SPEF_slow)" PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CLOCK_PORT=adc_clk \
	  CHECK_LIMIT_NS=$(INSERTION_LIMIT_NS) CHECK_REPORT=$(CHECKS_BUILD)/insertion/registers.tsv \
	  timeout 1200 openroad -no_splash -threads 4 -exit scripts/check_insertion.tcl \
	  > $(CHECKS_BUILD)/insertion/$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(insertion|  |PASS|FAIL|Error)' $(CHECKS_BUILD)/insertion/$(CHECK_STAGE).log; \
	  test $$status -eq 0 && grep -q '^PASS insertion' $(CHECKS_BUILD)/insertion/$(CHECK_STAGE).log \
	  || { grep -q '^FAIL' $(CHECKS_BUILD)/insertion/$(CHECK_STAGE).log || echo "FAIL insertion delay: no verdict"; exit 1; }

# The outline is sized from the synthesized cells with scan flops and the memories. It rounds the core up to
# whole rows and sites, which costs up to 1.5 points of utilization at this size, so 2 points below the target pass.
# The compact part counts its spares too, and must lie between 75 and 76%.
UTILIZATION_NETLIST ?= $(RESULTS)/1_2_yosys.v
UTILIZATION_ARGS ?= --target $(CORE_UTILIZATION_TARGET) --tolerance 2
check-utilization: scripts/check_utilization.py
	python3 scripts/check_utilization.py --lef $(CHECK_LEFS) --netlist $(UTILIZATION_NETLIST) --top $(DESIGN_NAME) \
	  --def $(CHECK_DEF) --scan-flop-map $(SCAN_FLOP_MAP) $(UTILIZATION_ARGS)

# supply current of every segment and via of the grid, the ring and the pad straps from the sign-off run
check-current: scripts/supply_shapes.tcl scripts/check_current.py scripts/check_io_current.py
	mkdir -p $(CHECKS_BUILD)/current
	for net in VDD VSS; do test -f $(CHECK_CURRENT_DIR)/$$net.current.csv \
	  || { echo "FAIL supply current: no $(CHECK_CURRENT_DIR)/$$net.current.csv, which a sign-off run writes"; exit 1; }; \
	done
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) CHECK_SHAPES=$(CHECKS_BUILD)/current/shapes.tsv \
	  timeout 1200 openroad -no_splash -exit scripts/supply_shapes.tcl > $(CHECKS_BUILD)/current/shapes.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/current/shapes.log; echo "FAIL supply current: no supply shapes"; exit 1; }
	python3 scripts/check_current.py --shapes $(CHECKS_BUILD)/current/shapes.tsv --lef $(TECH_LEF_FILE) \
	  --current VDD $(CHECK_CURRENT_DIR)/VDD.current.csv --current VSS $(CHECK_CURRENT_DIR)/VSS.current.csv \
	  --report $(CHECKS_BUILD)/current/segments.tsv
	python3 scripts/check_io_current.py --shapes $(CHECKS_BUILD)/current/shapes.tsv --lef $(TECH_LEF_FILE) \
	  --figures $(SIGNOFF_OUT)/report.json --report $(CHECKS_BUILD)/current/io_ring.tsv

# board budgets by pad group, split from the worst path of each port at both corners on extracted parasitics
BUDGET_SPEC ?= doc/specification.rst
BUDGET_SECTION ?= Board timing budgets
BUDGET_TOLERANCE_NS = 0.02
check-budget: scripts/budget_paths.tcl scripts/check_budget.py
	mkdir -p $(CHECKS_BUILD)/budget
	for corner in slow fast; do \
	  rm -rf $(CHECKS_BUILD)/budget/$$corner; \
	  spef=$$(test $$corner = slow && echo "$(CHECK_SPEF_slow)" || echo "$(CHECK_SPEF_fast)"); \
	  test -n "$$spef" || { echo "FAIL board budgets: no extracted parasitics before routing"; exit 1; }; \
	  test -f "$$spef" || { echo "FAIL board budgets: no $$spef, which a sign-off run writes"; exit 1; }; \
	  echo "$$corner corner: parasitics from $$spef"; \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$$(test $$corner = slow && echo $(SLOW_LIB_FILES) || echo $(FAST_LIB_FILES))" \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(SDC_DIR)/func.sdc CHECK_SPEF=$$spef \
	    CHECK_PATHS=$(CHECKS_BUILD)/budget/$$corner timeout 1200 openroad -no_splash -threads 4 -exit \
	    scripts/budget_paths.tcl > $(CHECKS_BUILD)/budget/$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/budget/$$corner.log; echo "FAIL board budgets: no paths at $$corner"; exit 1; }; \
	done
	python3 scripts/check_budget.py --spec $(BUDGET_SPEC) --section '$(BUDGET_SECTION)' --tolerance $(BUDGET_TOLERANCE_NS) \
	  --paths slow $(CHECKS_BUILD)/budget/slow --paths fast $(CHECKS_BUILD)/budget/fast \
	  | tee $(CHECKS_BUILD)/budget/budget.txt

# The kit's main rules and extra rules on the back end of the whole assembled GDS, the kit's pads, bond pads,
# memories and the fill included, which sign-off's drc takes as black boxes or leaves out at a release
# (scripts/check_kit_drc.py). Both decks run at once, in up to 9 GB and 45 minutes on a released die.
KIT_DRC_TIMEOUT_S = 5400
check-kit-drc: scripts/check_kit_drc.py
	python3 scripts/check_kit_drc.py $(CHECK_RESULTS)/$(CHECK_STAGE).gds --top $(DESIGN_NAME) \
	  --work $(CHECKS_BUILD)/kit_drc --report $(CHECKS_BUILD)/kit_drc/kit_drc.txt --threads $(NUM_CORES) \
	  --timeout $(KIT_DRC_TIMEOUT_S)

# hand-off views and reports, built from the final database into one folder
HANDOFF ?= build/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
include tools/handoff.mk
include scripts/handoff.mk

# release 1.4 by default, from the functional ECO's result and its sign-off run; the earlier releases into folders
# of their own
.PHONY: handoff handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0 handoff-views-reports
handoff: $(ECO4_SRC)/applied
	$(MAKE) --no-print-directory $(ECO4_CHECKS) HANDOFF=build/handoff HANDOFF_CONFIG=signoff/$(DESIGN_NAME)_$(ECO4).toml \
	  handoff-views-reports

handoff-1.3: $(ECO3_SRC)/applied
	$(MAKE) --no-print-directory $(ECO3_CHECKS) HANDOFF=build/handoff-1.3 HANDOFF_CONFIG=signoff/$(DESIGN_NAME)_$(ECO3).toml \
	  handoff-views-reports

handoff-1.2: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory $(ECO2_CHECKS) HANDOFF=build/handoff-1.2 HANDOFF_CONFIG=signoff/$(DESIGN_NAME)_$(ECO2).toml \
	  handoff-views-reports

handoff-1.1: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory $(ECO1_CHECKS) HANDOFF=build/handoff-1.1 HANDOFF_CONFIG=signoff/$(DESIGN_NAME)_$(ECO1).toml \
	  handoff-views-reports

handoff-1.0:
	$(MAKE) --no-print-directory HANDOFF=build/handoff-1.0 handoff-views-reports

handoff-views-reports: handoff-views handoff-reports

# Every release, the compact part and the speed grade from a clean checkout to GDS, the sign-off command on each with
# the release bars, and the project's own checks on each layout. The releases run side by side: release 1.0's sign-off starts while the ECO stages of
# releases 1.1 to 1.3 run. Each release's output goes to its own log, printed when it ends.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
# The release bars compare each configuration's figures with runs/signoff.csv and refuse to write it. A new
# configuration's figures come first from a run without the bars, SIGNOFF_RECORD=1, which is no release sign-off.
SIGNOFF_RECORD ?=
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_RUN = signoff run $(if $(SIGNOFF_RECORD),--record,--release) -j 4 $(SIGNOFF_ARGS)
release_signoff = mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
  $(SIGNOFF_RUN) signoff/$(1).toml > $(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; \
  $(MAKE) --no-print-directory $(2) checks > $(SIGNOFF_LOGS)/$(1)_checks.log 2>&1; checks=$$?; \
  tail -n 3 $(SIGNOFF_LOGS)/$(1).log; grep '^checks:' $(SIGNOFF_LOGS)/$(1)_checks.log; \
  echo "signoff: $(1) in $$(($$(date +%s) - start)) s"; \
  test $$status -eq 0 -a $$checks -eq 0

# Three releases side by side fit the machine's 47 GB; with four, the kernel stopped one sign-off for memory.
SIGNOFF_RELEASES = 3
signoff:
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_RELEASES) signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 \
	  signoff-compact signoff-grade125; status=$$?; \
	echo "signoff: all releases in $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0

signoff-1.0: gds
	$(call release_signoff,$(DESIGN_NAME),)

signoff-1.1: eco1-gds eco1-frozen eco1-pins
	$(call release_signoff,$(DESIGN_NAME)_$(ECO1),$(ECO1_CHECKS))

signoff-1.2: eco2-gds eco2-frozen $(ECO2_SRC)/applied
	$(call release_signoff,$(DESIGN_NAME)_$(ECO2),$(ECO2_CHECKS))

signoff-1.3: eco3-gds eco3-frozen eco3-pins bench-eco3-corners $(ECO3_SRC)/applied
	$(call release_signoff,$(DESIGN_NAME)_$(ECO3),$(ECO3_CHECKS))

signoff-1.4: eco4-gds eco4-frozen bench-eco4-corners bench-eco4-before $(ECO4_SRC)/applied
	$(call release_signoff,$(DESIGN_NAME)_$(ECO4),$(ECO4_CHECKS))

# the project's own checks on the release 1.1 layout, with its sign-off run's files and the patched RTL
ECO1_CHECKS = ECO_VARIANT=$(ECO1) FUNCTIONAL_ECO=1 SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_$(ECO1) \
  CHECKS_BUILD=build/checks-$(ECO1) DESIGN_JSON=designs/$(DESIGN_NAME)_$(ECO1).json \
  UTILIZATION_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v
.PHONY: checks-$(ECO1)
checks-$(ECO1): $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory $(ECO1_CHECKS) checks

# the same on the release 1.2 layout, whose RTL and synthesis are release 1.1's
ECO2_CHECKS = ECO_VARIANT=$(ECO2) FUNCTIONAL_ECO=1 SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_$(ECO2) \
  CHECKS_BUILD=build/checks-$(ECO2) DESIGN_JSON=designs/$(DESIGN_NAME)_$(ECO2).json \
  UTILIZATION_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v
.PHONY: checks-$(ECO2)
checks-$(ECO2): $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory $(ECO2_CHECKS) checks

# the same on the release 1.3 layout, with its own synthesis
ECO3_CHECKS = ECO_VARIANT=$(ECO3) FUNCTIONAL_ECO=1 SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_$(ECO3) \
  CHECKS_BUILD=build/checks-$(ECO3) DESIGN_JSON=designs/$(DESIGN_NAME)_$(ECO3).json \
  UTILIZATION_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v
.PHONY: checks-$(ECO3)
checks-$(ECO3): $(ECO3_SRC)/applied
	$(MAKE) --no-print-directory $(ECO3_CHECKS) checks

# the same on the release 1.4 layout, with its own synthesis
ECO4_CHECKS = ECO_VARIANT=$(ECO4_REPAIR) FUNCTIONAL_ECO=1 SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_$(ECO4) \
  CHECKS_BUILD=build/checks-$(ECO4) DESIGN_JSON=designs/$(DESIGN_NAME)_$(ECO4).json \
  UTILIZATION_NETLIST=$(ECO4_RESULTS)/1_2_yosys.v
.PHONY: checks-$(ECO4)
checks-$(ECO4): $(ECO4_SRC)/applied
	$(MAKE) --no-print-directory $(ECO4_CHECKS) checks

# Compact derivative: release 1.4's sources to a filled, sealed GDS on the 2,500 um die, its sign-off with its own
# checks, and its hand-off views. The sources come from the release 1.4 patches first, then the stages run with the
# compact settings in build/compact.
COMPACT_MAKE = $(MAKE) --no-print-directory COMPACT=1 DESIGN_JSON=designs/$(DESIGN_NAME)_$(ECO4).json
COMPACT_SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)_compact
COMPACT_CHECKS = SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) CHECKS_BUILD=build/checks-compact
.PHONY: compact compact-synthesis compact-place compact-early compact-equiv compact-check-floorplan compact-check-flow \
  signoff-compact checks-compact handoff-compact

ifeq ($(COMPACT)$(GRADE),)
compact: $(ECO4_SRC)/applied
	$(COMPACT_MAKE) compact-gds

compact-place compact-early compact-equiv compact-check-floorplan compact-check-flow: $(ECO4_SRC)/applied
	$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# The compact part's synthesis must be release 1.4's, which sign-off's equivalence check then proves the routed
# netlist against.
compact-synthesis: compact $(ECO4_RESULTS)/1_2_yosys.v
	cmp build/compact/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v $(ECO4_RESULTS)/1_2_yosys.v \
	  && echo "compact synthesis: the netlist of release 1.4"

signoff-compact: compact-synthesis
	$(call release_signoff,$(DESIGN_NAME)_compact,COMPACT=1 DESIGN_JSON=designs/$(DESIGN_NAME)_$(ECO4).json $(COMPACT_CHECKS))

checks-compact: $(ECO4_SRC)/applied
	$(COMPACT_MAKE) $(COMPACT_CHECKS) checks

handoff-compact: $(ECO4_SRC)/applied
	$(COMPACT_MAKE) $(COMPACT_CHECKS) HANDOFF=build/handoff-compact HANDOFF_CONFIG=signoff/$(DESIGN_NAME)_compact.toml \
	  handoff-views-reports

# Speed grade 125 MHz: the grade's sources to a filled, sealed GDS, its bench, its sign-off with its own checks, and
# its hand-off views, in build/grade125
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1
GRADE_SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)_125
GRADE_CHECKS = SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) CHECKS_BUILD=build/grade125/checks
GRADE_STAGES = synth floorplan place cts grt route early equiv check-floorplan check-flow
.PHONY: grade125 bench-grade125 signoff-grade125 checks-grade125 handoff-grade125 $(addprefix grade125-,$(GRADE_STAGES))
grade125: $(GRADE_SRC)/applied
	$(GRADE_MAKE) grade125-gds

$(addprefix grade125-,$(GRADE_STAGES)): $(GRADE_SRC)/applied
	$(GRADE_MAKE) $(patsubst grade125-%,%,$@)

bench-grade125: $(GRADE_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_125.toml --only lock,design,bench,mutants,coverage -j 4

signoff-grade125: grade125
	$(call release_signoff,$(DESIGN_NAME)_125,GRADE=1 $(GRADE_CHECKS))

checks-grade125: $(GRADE_SRC)/applied
	$(GRADE_MAKE) $(GRADE_CHECKS) checks

handoff-grade125: $(GRADE_SRC)/applied
	$(GRADE_MAKE) $(GRADE_CHECKS) HANDOFF=build/grade125/handoff HANDOFF_CONFIG=signoff/$(DESIGN_NAME)_125.toml \
	  handoff-views-reports
else
# spares of the plan in the final layout, tied and open, every cell within reach of a cluster
SPARE_LEF_FILES = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(ADDITIONAL_LEFS)
# The placement stage writes the cluster table (flow/spare_cells.tcl), so that a clean build knows where it comes from.
$(RESULTS)/spare_clusters.tsv: $(RESULTS)/3_place.odb
	test -f $@
$(eval $(call stamp,compact_spares,$(ECO_RESULTS)/6_final.def $(RESULTS)/spare_clusters.tsv scripts/spare_plan.py,))
$(REPORTS)/spares.txt $(FLOW_BUILD)/$(DESIGN_NAME)_spares.png &: $(STAMPS)/compact_spares
	python3 scripts/spare_plan.py check --def $(ECO_RESULTS)/6_final.def --lef $(SPARE_LEF_FILES) \
	  --clusters $(RESULTS)/spare_clusters.tsv --report $(REPORTS)/spares.tmp \
	  --picture $(FLOW_BUILD)/$(DESIGN_NAME)_spares.png 2>&1 | tee $(LOGS)/spares.log
	mv $(REPORTS)/spares.tmp $(REPORTS)/spares.txt

.PHONY: grade125-gds
grade125-gds: gds $(REPORTS)/spares.txt $(FLOW_BUILD)/$(DESIGN_NAME)_place.png

ifneq ($(COMPACT),)

# The kit's GatPoly fill rules that sign-off's deck does not run (GFil.a, b, c, f and j), on the chip GDS, whose GatPoly
# fill covers the Activ fill
$(eval $(call stamp,compact_fill_rules,$(ECO_RESULTS)/6_final.gds scripts/check_fill_rules.py,))
$(REPORTS)/fill_rules.txt: $(STAMPS)/compact_fill_rules
	python3 scripts/check_fill_rules.py $(ECO_RESULTS)/6_final.gds --report $(REPORTS)/fill_rules.tmp \
	  --threads $(NUM_CORES) 2>&1 | tee $(LOGS)/fill_rules.log
	mv $(REPORTS)/fill_rules.tmp $(REPORTS)/fill_rules.txt

.PHONY: compact-gds
compact-gds: gds $(REPORTS)/spares.txt $(REPORTS)/fill_rules.txt $(FLOW_BUILD)/$(DESIGN_NAME)_place.png
endif
endif

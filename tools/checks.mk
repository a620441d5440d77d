EQUIVALENCE = eqcheck

# flow checks on the placed database, with the constraints that the flow reads
check-flow: $(RESULTS)/3_place.odb scripts/check_flow.tcl
	CHECK_DB=$< CHECK_SDC=$(SDC_FILE) CHECK_LIBS="$(SLOW_LIB_FILES)" CHECK_REPORTS=$(REPORTS) \
	  $(LAYOUT) -exit -no_splash scripts/check_flow.tcl 2>&1 | tee $(LOGS)/3_check_flow.log

# equivalence of the placed netlist, scan flops and chains included, with the RTL
EQUIV_DIR = $(FLOW_BUILD)/equiv
DESIGN_JSON ?= designs/$(DESIGN_NAME).json
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))

# reference with the pads and memories as cells, and without the scan outputs
$(EQUIV_DIR)/in/ref.v: designs/$(DESIGN_NAME).json $(DESIGN_FILES) flow/config.mk
	mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --all-boxes --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(DESIGN_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $(RESULTS)/3_place.odb scripts/equiv_netlist.tcl
	mkdir -p $(@D)
	EQUIV_DB=$< EQUIV_NETLIST=$@ $(LAYOUT) -exit -no_splash scripts/equiv_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log

$(EQUIV_DIR)/in/pads.v: tools/equiv_pads.v
	mkdir -p $(@D)
	cp $< $@

# the pad library stays out, because the pads come as models
comma = ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIB_FILES))))

$(EQUIV_DIR)/job.yaml: tools/equiv_job.yaml flow/config.mk
	mkdir -p $(@D)
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(NUM_CORES)|" $< > $@

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real folder with its
# inputs one folder below
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/pads.v
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee run.log

# own sign-off checks: netlists written from the database, cell models, and simulation
CHECKS_BUILD = build/checks
SIMULATOR = poppy
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS = $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach lef,$(ADDITIONAL_LEFS),$(SRAM_DIR)/verilog/$(basename $(notdir $(lef))).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(CHECKS_BUILD)/netlist/%.v: scripts/write_netlist.tcl FORCE
	mkdir -p $(@D)
	NETLIST_DB=$(CHECK_RESULTS)/$*.odb NETLIST=$@ $(LAYOUT) -exit -no_splash scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -3 $(@:.v=.log); echo "FAIL: no netlist from $(CHECK_RESULTS)/$*.odb"; exit 1; }

# The lock-up latch is left out here and modelled in scripts/scan_cells.v, which updates it in the nonblocking
# region. The models have no clock gate, which that file holds too.
$(CHECKS_BUILD)/cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(@D)
	$(SYNTHESIS) models --lib $< -o $(@:.v=_all.v) > $(@:.v=.log) 2>&1 || { cat $(@:.v=.log); exit 1; }
	awk '/^module sg13g2_dllrq_1[ (]/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' $(@:.v=_all.v) > $@
	grep -q '^module sg13g2_sdfrbpq_1' $@

# four-state simulation of a testbench top with the kit's pad and memory models: top, sources, plusargs
simulate = timeout 1200 $(SIMULATOR) sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --seed 1 \
  --top $(1) $(MACRO_MODELS) $(2) $(3)

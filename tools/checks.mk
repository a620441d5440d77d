EQUIVALENCE = eqcheck

# flow checks on the placed database, with the constraints that the flow reads
check-flow: $(RESULTS)/3_place.odb scripts/check_flow.tcl
	CHECK_DB=$< CHECK_SDC=$(SDC_FILE) CHECK_LIBS="$(SLOW_LIB_FILES)" CHECK_REPORTS=$(REPORTS) \
	  $(LAYOUT) -exit -no_splash scripts/check_flow.tcl 2>&1 | tee $(LOGS)/3_check_flow.log

# equivalence of the placed netlist, scan flops and chains included, with the RTL
EQUIV_DIR = $(FLOW_BUILD)/equiv
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(DESIGN_NAME).json)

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

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

FLOW_BUILD ?= build/flow
RTL_FILES ?= rtl/artvin_pkg.sv $(filter-out rtl/artvin_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_SDC_FILE = constraints/flow.sdc

include flow/config.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF_FILE = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF_FILE = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PICTURE_LEF_FILES = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                    $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(ADDITIONAL_LEFS)

include tools/flow.mk

.PHONY: synth floorplan place clean
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def $(REPORTS)/3_place_func_slow.rpt $(FLOW_BUILD)/$(DESIGN_NAME)_place.png

clean:
	rm -rf $(FLOW_BUILD)

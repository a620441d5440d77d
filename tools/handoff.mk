HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
HANDOFF_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
HANDOFF_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
# The platform's extraction rules are nominal. The slow and fast corners take their capacitance times 1.12 and
# 0.88, as sign-off derives its corners.
HANDOFF_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_CAP_slow_1p08V_125C = 1.12
HANDOFF_CAP_typ_1p20V_25C = 1.0
HANDOFF_CAP_fast_1p32V_m40C = 0.88
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_VIEW = $(HANDOFF)/$(DESIGN_NAME)

HANDOFF_VIEWS = $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef $(HANDOFF_VIEW)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW)_$(mode).sdc)

.PHONY: handoff-views
handoff-views: $(HANDOFF)/readback.txt

# chip GDS, with pad ring, seal ring and fill, as the flow assembled it
$(HANDOFF_VIEW).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# abstract, netlists and extracted parasitics, from laypnr's own database
$(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_power.v $(HANDOFF_WORK)/extracted.spef &: \
  $(HANDOFF_RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	VIEW_DB=$< VIEW_LEF=$(HANDOFF_VIEW).lef VIEW_NETLIST=$(HANDOFF_VIEW).v \
	  VIEW_POWER_NETLIST=$(HANDOFF_VIEW)_power.v \
	  VIEW_EXTRACTIONS="$(HANDOFF_RCX_RULES) $(HANDOFF_WORK)/extracted.spef" \
	  timeout 1800 $(LAYOUT) -exit -no_splash -threads 2 flow/write_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }

# laypnr counts the pin metal of each bond pad and pad cell into the net between them, about 1.5 pF, which
# sign-off's extraction does not see. Every capacitance of those nets is set to zero, their resistance stays.
$(HANDOFF_VIEW)_%.spef: $(HANDOFF_WORK)/extracted.spef
	awk -v scale=$(HANDOFF_CAP_$*) 'NR == FNR {if (/^\*D_NET/) net = $$2; if (/\*D bondpad_/) pad[net] = 1; next} \
	  /^\*D_NET/ {clear = ($$2 in pad); section = ""; $$3 = clear ? 0 : $$3 * scale} \
	  /^\*(CAP|RES|END|CONN)/ {section = $$1} \
	  section == "*CAP" && /^[0-9]/ {$$NF = clear ? 0 : $$NF * scale} \
	  {print}' $< $< > $@.new
	grep -q '^\*D_NET' $@.new && mv $@.new $@

# each mode's constraints, written back by the timer at the slow corner
$(HANDOFF_VIEW)_%.sdc: $(HANDOFF_RESULTS)/6_final.odb $(SDC_DIR)/%.sdc $(SDC_DIR)/common.sdc flow/write_timing_views.tcl
	mkdir -p $(HANDOFF_LOGS)
	VIEW_DB=$< VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_SDC=$(SDC_DIR)/$*.sdc VIEW_SDC_OUT=$@ \
	  timeout 1800 $(LAYOUT) -exit -no_splash -threads 2 flow/write_timing_views.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

# Models are written from the functional constraints without the board driver, because the clock port's
# driving cell would otherwise count into every arc.
$(HANDOFF_WORK)/model/func.sdc: $(SDC_DIR)/func.sdc $(SDC_DIR)/common.sdc
	mkdir -p $(@D)
	cp $(SDC_DIR)/func.sdc $@
	sed '/^set_driving_cell/d' $(SDC_DIR)/common.sdc > $(@D)/common.sdc

# Inputs bounded by set_max_delay -ignore_clock_latency. The written model takes their checks against its clock
# pins and so credits the insertion delay of each register, 1.3 to 1.6 ns. Their tables are timed again flat
# without clock latency, from the model's constraints less those bounds, and put in its place.
HANDOFF_BOUNDED_PORTS = rst_n sync_in spi_cs_n

$(HANDOFF_WORK)/model/bounds/func.sdc: $(HANDOFF_WORK)/model/func.sdc
	mkdir -p $(@D)
	sed '/^set_max_delay.*-ignore_clock_latency/d' $< > $@
	sed '/^set_max_delay.*-ignore_clock_latency/d' $(<D)/common.sdc > $(@D)/common.sdc

# Antenna diodes are physical cells that the netlist leaves out, but the parasitics load them, and the model's
# session, which reads the database, has them. Every session of the netlist adds them from this table.
$(HANDOFF_WORK)/spef_cells_%.tsv: $(HANDOFF_VIEW)_%.spef $(HANDOFF_VIEW).v scripts/model_ports.py
	python3 scripts/model_ports.py spef-cells --spef $< --netlist $(HANDOFF_VIEW).v --out $@

# One model a corner, each in a session with only that corner's libraries. The bounded ports' tables are timed again
# flat in OpenSTA, the timer of sign-off, since laypnr's timer reads spi_cs_n up to 8 ps optimistic against it.
$(HANDOFF_VIEW)_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_%.spef \
  $(HANDOFF_WORK)/model/func.sdc $(HANDOFF_WORK)/model/bounds/func.sdc flow/write_timing_views.tcl \
  scripts/model_bounds.tcl scripts/model_ports.py scripts/spef_cells.tcl $(HANDOFF_WORK)/spef_cells_%.tsv
	VIEW_DB=$< VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_SDC=$(HANDOFF_WORK)/model/func.sdc VIEW_SPEF=$(HANDOFF_VIEW)_$*.spef \
	  VIEW_MODEL=$(HANDOFF_WORK)/model/$*.lib VIEW_MODEL_LIBRARY=$(DESIGN_NAME)_$* \
	  timeout 1800 $(LAYOUT) -exit -no_splash -threads 2 flow/write_timing_views.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	MODEL_LIBS="$(HANDOFF_LIBS_$*)" MODEL_NETLIST=$(HANDOFF_VIEW).v MODEL_TOP=$(DESIGN_NAME) \
	  MODEL_SDC=$(HANDOFF_WORK)/model/bounds/func.sdc MODEL_SPEF=$(HANDOFF_VIEW)_$*.spef MODEL_LIB=$(HANDOFF_WORK)/model/$*.lib \
	  MODEL_PORTS="$(HANDOFF_BOUNDED_PORTS)" MODEL_BOUNDS=$(HANDOFF_WORK)/model/bounds_$*.tsv \
	  MODEL_SPEF_CELLS=$(HANDOFF_WORK)/spef_cells_$*.tsv \
	  timeout 1800 sta -no_init -threads 2 -exit scripts/model_bounds.tcl > $(HANDOFF_LOGS)/bounds_$*.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/bounds_$*.log; tail -5 $(HANDOFF_LOGS)/bounds_$*.log; exit 1; }
	grep '^PASS bounds' $(HANDOFF_LOGS)/bounds_$*.log
	python3 scripts/model_ports.py bound --model $(HANDOFF_WORK)/model/$*.lib --bounds $(HANDOFF_WORK)/model/bounds_$*.tsv \
	  --ports $(HANDOFF_BOUNDED_PORTS) --out $@

# The writer against its own session: each output table (data and forwarded clock) at its load points, and each
# input check, set beside the same session's timing at that point (scripts/model_arcs.tcl). A table that reads
# optimistic by more than 1 ps, or off by more than 50 ps either way, fails. The pessimism that passes is, port by
# port, the allowance of the comparison with flat timing below; the forwarded clock's counts to the outputs that it
# captures. The figures of each release are in its run record.
HANDOFF_CLOCK_OUTPUTS = mod_clk res_clk
HANDOFF_WRITER_LIMITS = --limit 0.001 --pessimistic-limit 0.050 --late-derate 1.05 --early-derate 0.95

$(HANDOFF_WORK)/model/writer_%.tsv: $(HANDOFF_VIEW)_%.lib $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_VIEW)_%.spef \
  $(HANDOFF_WORK)/model/func.sdc scripts/model_arcs.tcl scripts/model_ports.py
	python3 scripts/model_ports.py arc-points --model $< --out $(HANDOFF_WORK)/model/arc_points_$*.tsv \
	  --clock-output $(HANDOFF_CLOCK_OUTPUTS) --skip $(HANDOFF_BOUNDED_PORTS)
	ARCS_DB=$(HANDOFF_RESULTS)/6_final.odb ARCS_LIBS="$(HANDOFF_LIBS_$*)" ARCS_SDC=$(HANDOFF_WORK)/model/func.sdc \
	  ARCS_SPEF=$(HANDOFF_VIEW)_$*.spef ARCS_POINTS=$(HANDOFF_WORK)/model/arc_points_$*.tsv \
	  ARCS_OUT=$(HANDOFF_WORK)/model/arcs_$*.tsv ARCS_CHECKS_OUT=$(HANDOFF_WORK)/model/checks_$*.tsv \
	  ARCS_CAPTURES_OUT=$(HANDOFF_WORK)/model/captures_$*.tsv \
	  timeout 1800 $(LAYOUT) -exit -no_splash -threads 2 scripts/model_arcs.tcl > $(HANDOFF_LOGS)/arcs_$*.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/arcs_$*.log; tail -5 $(HANDOFF_LOGS)/arcs_$*.log; exit 1; }
	grep '^PASS arcs' $(HANDOFF_LOGS)/arcs_$*.log
	python3 scripts/model_ports.py arc-offsets --model $< --measured $(HANDOFF_WORK)/model/arcs_$*.tsv \
	  --measured-checks $(HANDOFF_WORK)/model/checks_$*.tsv --captures $(HANDOFF_WORK)/model/captures_$*.tsv \
	  --clock-output $(HANDOFF_CLOCK_OUTPUTS) \
	  --skip $(HANDOFF_BOUNDED_PORTS) $(HANDOFF_WRITER_LIMITS) --out $@.new > $(HANDOFF_LOGS)/writer_$*.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/writer_$*.log | head -20; exit 1; }
	grep '^PASS' $(HANDOFF_LOGS)/writer_$*.log
	mv $@.new $@

# read-back
# Each view is read once by a tool that uses it, and any failure fails the step. Each corner's model is timed in a
# wrapper against flat timing of the same ports at that corner, each in a session of its own, both from the
# constraints the model was written with.
HANDOFF_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(ADDITIONAL_LEFS)
HANDOFF_READ = $(HANDOFF)/readback
HANDOFF_SLOW = slow_1p08V_125C

# Model against flat timing, each difference with its cause. Each port is compared with flat timing of the hand-off
# netlist and parasitics by the timer that made its tables, so that the comparison judges the views and the model and
# not two timers: laypnr's for the tables of the writer, OpenSTA's for the bounded ports. The other timer's flat
# timing is reported beside it, not judged (their delay calculation differs by up to a few ps a stage on the same
# parasitics).
# - The model is one cell, so it cannot credit the clock path that launch and capture share (clock reconvergence
#   pessimism under the 5% derates). The outputs timed to the forwarded clocks mod_clk and res_clk read 50 to 130 ps
#   pessimistic for that alone. Flat timing's own credit at each port, found with the credit turned off, is taken
#   off flat timing's slack before the comparison.
# - At the 10 pF board load the model interpolates each output pad's delay over its own load points, which are
#   fewer than the pad's. Each output is allowed the difference that this gives on the pad's own tables, times the
#   late derate of 1.05 (load_axis_ns).
# - The writer's own pessimism at each port, measured against its session above (writer_ns), may be read as
#   pessimism.
# - Beyond that, the model may read 1 ps off either way, for slacks and tables written to 0.1 ps and 0.01 ps and the
#   interpolation of its other table axes.
HANDOFF_MODEL_LIMITS = --limit 0.001 --load 10.0 --derate 1.05

define readback
	$(2) > $(HANDOFF_READ)/$(1).log 2>&1; status=$$?; \
	grep -E '^(netlist|abstract|supplies|constraints|parasitics|model|gds|PASS|FAIL)' $(HANDOFF_READ)/$(1).log; \
	test $$status -eq 0 && grep -q '^PASS' $(HANDOFF_READ)/$(1).log \
	  || { grep -m 5 -E '^(Error|\[ERROR)' $(HANDOFF_READ)/$(1).log; echo "FAIL read-back $(1): see $(HANDOFF_READ)/$(1).log"; exit 1; }
endef

readback_corner = $(call readback,func_$(1),READ_LIBS="$(HANDOFF_LIBS_$(1))" READ_NETLIST=$(HANDOFF_VIEW).v \
  READ_TOP=$(DESIGN_NAME) READ_SDC=$(HANDOFF_VIEW)_func.sdc READ_SPEF=$(HANDOFF_VIEW)_$(1).spef \
  READ_SPEF_CELLS=$(HANDOFF_WORK)/spef_cells_$(1).tsv READ_MODEL=$(HANDOFF_VIEW)_$(1).lib READ_OUT=$(HANDOFF_READ)/func_$(1) \
  timeout 1200 sta -no_init -threads 2 -exit scripts/read_timing.tcl)

# flat timing of the ports with the credit of the shared clock path, the model in its wrapper, and the comparison
define readback_model
	$(call readback,flat_ports_$(1),READ_LIBS="$(HANDOFF_LIBS_$(1))" READ_NETLIST=$(HANDOFF_VIEW).v \
	  READ_TOP=$(DESIGN_NAME) READ_SDC=$(HANDOFF_WORK)/model/func.sdc READ_SPEF=$(HANDOFF_VIEW)_$(1).spef \
	  READ_SPEF_CELLS=$(HANDOFF_WORK)/spef_cells_$(1).tsv READ_CREDIT=1 READ_OUT=$(HANDOFF_READ)/flat_ports_$(1) \
	  READ_SLACKS=$(HANDOFF_READ)/flat_ports_$(1).tsv \
	  timeout 1200 $(LAYOUT) -exit -no_splash -threads 2 scripts/read_timing.tcl)
	$(call readback,flat_ports_sta_$(1),READ_LIBS="$(HANDOFF_LIBS_$(1))" READ_NETLIST=$(HANDOFF_VIEW).v \
	  READ_TOP=$(DESIGN_NAME) READ_SDC=$(HANDOFF_WORK)/model/func.sdc READ_SPEF=$(HANDOFF_VIEW)_$(1).spef \
	  READ_SPEF_CELLS=$(HANDOFF_WORK)/spef_cells_$(1).tsv READ_CREDIT=1 READ_OUT=$(HANDOFF_READ)/flat_ports_sta_$(1) \
	  READ_SLACKS=$(HANDOFF_READ)/flat_ports_sta_$(1).tsv timeout 1200 sta -no_init -threads 2 -exit scripts/read_timing.tcl)
	$(call readback,model_ports_$(1),READ_LIBS=$(HANDOFF_VIEW)_$(1).lib READ_NETLIST=$(HANDOFF_READ)/model_wrapper.v \
	  READ_TOP=$(DESIGN_NAME)_model READ_SDC=$(HANDOFF_WORK)/model/func.sdc READ_OUT=$(HANDOFF_READ)/model_ports_$(1) \
	  READ_SLACKS=$(HANDOFF_READ)/model_ports_$(1).tsv timeout 1200 sta -no_init -threads 2 -exit scripts/read_timing.tcl)
	python3 scripts/model_ports.py compare --flat $(HANDOFF_READ)/flat_ports_$(1).tsv \
	  --model $(HANDOFF_READ)/model_ports_$(1).tsv --report $(HANDOFF_READ)/model_vs_flat_$(1).tsv $(HANDOFF_MODEL_LIMITS) \
	  --writer $(HANDOFF_WORK)/model/writer_$(1).tsv --other-timer $(HANDOFF_READ)/flat_ports_sta_$(1).tsv \
	  --other-timer-ports $(HANDOFF_BOUNDED_PORTS) \
	  --pad-lib $(foreach lib,$(HANDOFF_LIBS_$(1)),$(if $(findstring /sg13g2_io_,$(lib)),$(lib))) \
	  --netlist $(HANDOFF_VIEW).v --model-lib $(HANDOFF_VIEW)_$(1).lib

endef

$(HANDOFF)/readback.txt: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_WORK)/model/func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_cells_$(corner).tsv $(HANDOFF_WORK)/model/writer_$(corner).tsv) \
  scripts/read_views.tcl scripts/read_timing.tcl scripts/spef_cells.tcl scripts/read_gds.py scripts/model_ports.py
	rm -rf $(HANDOFF_READ) $@
	mkdir -p $(HANDOFF_READ)
	$(call readback,netlist,READ_LEFS="$(HANDOFF_LEFS)" READ_CHIP_LEF=$(HANDOFF_VIEW).lef READ_NETLIST=$(HANDOFF_VIEW).v \
	  READ_TOP=$(DESIGN_NAME) READ_DEF=$(HANDOFF_RESULTS)/6_final.def \
	  READ_BOND_PADS=$$(grep -c '^ *- [^ ]* bondpad_70x70 ' $(HANDOFF_RESULTS)/6_final.def) \
	  timeout 1200 openroad -no_splash -threads 2 -exit scripts/read_views.tcl)
	$(call readback,power_netlist,READ_LEFS="$(HANDOFF_LEFS)" READ_NETLIST=$(HANDOFF_VIEW)_power.v READ_TOP=$(DESIGN_NAME) \
	  READ_SUPPLIES=1 timeout 1200 openroad -no_splash -threads 2 -exit scripts/read_views.tcl)
	$(call readback_corner,slow_1p08V_125C)
	$(call readback_corner,typ_1p20V_25C)
	$(call readback_corner,fast_1p32V_m40C)
	$(call readback,shift_$(HANDOFF_SLOW),READ_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SLOW))" READ_NETLIST=$(HANDOFF_VIEW).v \
	  READ_TOP=$(DESIGN_NAME) READ_SDC=$(HANDOFF_VIEW)_shift.sdc READ_SPEF=$(HANDOFF_VIEW)_$(HANDOFF_SLOW).spef \
	  READ_SPEF_CELLS=$(HANDOFF_WORK)/spef_cells_$(HANDOFF_SLOW).tsv READ_OUT=$(HANDOFF_READ)/shift_$(HANDOFF_SLOW) timeout 1200 sta -no_init -threads 2 -exit scripts/read_timing.tcl)
	python3 scripts/model_ports.py wrapper --netlist $(HANDOFF_VIEW).v --top $(DESIGN_NAME) --module $(DESIGN_NAME)_model \
	  --out $(HANDOFF_READ)/model_wrapper.v
	$(foreach corner,$(HANDOFF_CORNERS),$(call readback_model,$(corner)))
	$(call readback,gds,timeout 1200 python3 scripts/read_gds.py --gds $(HANDOFF_VIEW).gds --def $(HANDOFF_RESULTS)/6_final.def)
	grep -h -E '^(netlist|abstract|supplies|constraints|parasitics|model|gds|PASS)' $(HANDOFF_READ)/*.log > $@.new
	for corner in $(HANDOFF_CORNERS); do echo "model against flat timing, $$corner"; \
	  cat $(HANDOFF_READ)/model_vs_flat_$$corner.tsv; done >> $@.new
	mv $@.new $@

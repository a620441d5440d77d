# release 1.0 bench on the release 1.0 RTL and on the patched copy, every pin compared
ECO1_SRC ?= build/eco1/src
PINS_OUT ?= build/eco1/pins
PINS_JOBS = 4
PINS_DESIGN ?= designs/artvin_chip.json
# what may differ between the two runs: hysteresis from release 1.0, active-low from release 1.2
PINS_RULE ?= hysteresis
# more plusargs of every run, such as the clock period
PINS_PLUSARGS ?=
PINS_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PINS_DESIGN))
PINS_BENCH := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(PINS_DESIGN))
PINS_TESTS ?= $(shell python3 -c 'import json, sys; print(*(a.removeprefix("+test=") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PINS_DESIGN))
PINS_TRACES = $(foreach design,base eco,$(addprefix $(PINS_OUT)/$(design)/,$(addsuffix .trace,$(PINS_TESTS))))

$(PINS_OUT)/base/%.trace: PINS_SOURCES = $(PINS_RTL)
PINS_ECO_RTL ?= $(addprefix $(ECO1_SRC)/,$(PINS_RTL))
$(PINS_OUT)/eco/%.trace: PINS_SOURCES = $(PINS_ECO_RTL)

# one run a core, each with a time limit, so that a hung run fails its test
$(PINS_OUT)/%.trace:
	mkdir -p $(@D)
	timeout 900 $(SIMULATOR) sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1 --seed 1 \
	  --top artvin_tb --top pins_trace $(KIT_CELL_MODELS) $(MACRO_MODELS) $(PINS_SOURCES) $(PINS_BENCH) \
	  scripts/pins_trace.sv +test=$(notdir $*) +pins_trace=$@ $(PINS_PLUSARGS) > $(@:.trace=.log) 2>&1 \
	  || test "$(PINS_RULE)" = exact \
	  || { tail -3 $(@:.trace=.log); echo "FAIL pins: run $* ended with an error"; exit 1; }

.PHONY: eco1-pins eco1-pins-runs
eco1-pins-runs: $(PINS_TRACES)

eco1-pins: scripts/pins_trace.sv scripts/pins_compare.py
	test -n "$(PINS_TESTS)" || { echo "FAIL pins: no tests in $(PINS_DESIGN)"; exit 1; }
	for file in $(PINS_ECO_RTL); do \
	  test -f $$file || { echo "FAIL pins: no $$file"; exit 1; }; done
	rm -rf $(PINS_OUT)
	mkdir -p $(PINS_OUT)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(PINS_JOBS) eco1-pins-runs; runs=$$?; \
	echo "pins: $(words $(PINS_TRACES)) runs in $$(($$(date +%s) - start)) s"; \
	python3 scripts/pins_compare.py --base $(PINS_OUT)/base --eco $(PINS_OUT)/eco --report $(PINS_OUT)/pins.tsv --rule $(PINS_RULE) \
	  $(PINS_TESTS); compared=$$?; \
	test $$runs -eq 0 -a $$compared -eq 0

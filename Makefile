SHELL := /bin/bash
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

PART_OUT := $(BUILD)/gharial_part
PART_NETLIST := $(PART_OUT)/synth/gharial_part.v
PART_SDC := constraints/gharial_part.func.sdc
TOP_OUT := $(BUILD)/gharial_mas
TOP_NETLIST := $(TOP_OUT)/synth/gharial_mas.v
TOP_SDC := constraints/gharial_mas.func.sdc

-include flow/flow.mk
include tools/equiv.mk
-include eco/eco.mk
-include flow/handoff.mk
include flow/correlate.mk
include flow/g145.mk
include flow/r12.mk
include flow/lp.mk
-include eco/r12.mk
.DEFAULT_GOAL := all

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/gharial_part.json)
TOP_RTL := $(call design_files,designs/gharial_mas.json)
PART_LIB_SS := $(PART_OUT)/abstract/gharial_part_ss.lib

# the kit's clock gate model, which the RTL instantiates through its wrapper
SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CLOCK_NS := 0.7407
SIGNOFF_CORES ?= 4

.PHONY: all cases bench bench-part bench-top unit synth-part synth-top early early-part early-top \
  signoff signoff-part signoff-top signoff-ci-part signoff-ci-top signoff-ci-g145 ci clean model-test check-stage-part check-stage-top

all: synth-part synth-top

cases:
	python3 model/make_cases.py --out tests/cases

# bench runs
# Each run of a level's bench, as its design file lists them, through the
# simulator. A run passes when it ends on BENCH PASS and never printed BENCH FAIL.
bench: bench-part bench-top

bench-part: LEVEL = gharial_part
bench-top: LEVEL = gharial_mas
bench-part bench-top:
	@mkdir -p $(BUILD)/bench/$(LEVEL)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  designs/$(LEVEL).json > $(BUILD)/bench/$(LEVEL)/runs.txt
	@failed=0; \
	while read -r run; do \
	  log=$(BUILD)/bench/$(LEVEL)/$$(echo "$$run" | sed 's/^+//; s/[^A-Za-z0-9=]\+/_/g').log; \
	  if $(call simulate,tb/$(LEVEL).f,$(LEVEL)_tb,$$run +period_ns=$(CLOCK_NS),$$log) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $(LEVEL) $$run"; \
	  else \
	    echo "FAIL  $(LEVEL) $$run, see $$log"; failed=1; \
	  fi; \
	done < $(BUILD)/bench/$(LEVEL)/runs.txt; \
	exit $$failed

# unit benches
# Each unit bench runs the top's RTL file list with the macro models and the clock
# gate cell, and passes when its last line says PASS.
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))

unit:
	@mkdir -p $(BUILD)/unit
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(BUILD)/unit/$$bench.log; \
	  printf '%s\n' tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv $(TOP_RTL) \
	    tb/gharial_tb_pkg.sv tb/link_source.sv tb/unit/$$bench.sv > $(BUILD)/unit/$$bench.f; \
	  if $(call simulate,$(BUILD)/unit/$$bench.f,$$bench,,$$log) && tail -n 1 $$log | grep -q 'PASS$$'; then \
	    echo "pass  $$bench"; \
	  else \
	    echo "FAIL  $$bench, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# synthesis
synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

$(PART_NETLIST): $(PART_RTL) $(PART_SDC) constraints/gharial_part.sdc constraints/common.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,gharial_part,$(dir $@),$(PART_SDC),$(PART_SYNTH_OPTIONS),$(PART_RTL))
	@cat $(dir $@)summary.txt

# The partition is a black box at the top, timed by its routed slow view. The
# view is a prerequisite, not an option, since without it the top is mapped
# differently and its layout then depends on the order of the targets.
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) constraints/gharial_mas.sdc constraints/common.sdc tools/synth.tcl $(PART_LIB_SS)
	@mkdir -p $(dir $@)
	$(call synthesize,gharial_mas,$(dir $@),$(TOP_SDC),-box gharial_part -lib $(PART_LIB_SS) $(TOP_SYNTH_OPTIONS),$(TOP_RTL))
	@cat $(dir $@)summary.txt

# Trial synthesis of the partition at another lane count, with the parameter
# given on the command line and the RTL left as it is.
$(PART_OUT)/lanes%/gharial_part.v: $(PART_RTL) $(PART_SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,gharial_part,$(dir $@),$(PART_SDC),-param LANES=$*,$(PART_RTL))
	@cat $(dir $@)summary.txt

# sign-off checks
# The early run judges the placed layout where the flow has written its DEF,
# else the synthesized netlist.
early: early-part early-top

early-part: $(PART_NETLIST)
	signoff run signoff/gharial_part.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/part_early \
	  --early $$([ -f $(PART_OUT)/place.def ] && echo $(PART_OUT)/place.def || echo $(PART_NETLIST))

early-top: $(TOP_NETLIST)
	signoff run signoff/gharial_mas.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/top_early \
	  --early $$([ -f $(TOP_OUT)/place.def ] && echo $(TOP_OUT)/place.def || echo $(TOP_NETLIST))

signoff-ci-part:
	signoff run signoff/gharial_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/part_ci

signoff-ci-top:
	signoff run signoff/gharial_mas.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/top_ci

# the grade's configurations, whose sources are 1.0's; its flow runs outside CI
signoff-ci-g145:
	signoff run signoff/gharial_part_g145.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/part_g145_ci
	signoff run signoff/gharial_mas_g145.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/top_g145_ci

# full sign-off
# Every level is built from its sources to GDS and judged by the sign-off
# command, the partition first, since the top's run reads the partition's
# verdict, and then each level's stepping-B ECO; the project's own checks
# follow. Each step runs even when another fails, and the target fails when
# any does.
SIGNOFF_FLAGS ?=
signoff_steps := signoff-part signoff-top signoff-b0-part signoff-b0-top checks checks-b0

signoff:
	@failed=""; \
	for target in $(signoff_steps); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; echo "PASS signoff"

signoff-part: final-part abstract-part
	signoff run signoff/gharial_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gharial_part

signoff-top: final-top
	signoff run signoff/gharial_mas.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gharial_mas

# continuous integration
# Run with -k, so that one failing step does not hide the state of the others.
# The partition's views come before the top's synthesis, which times the
# partition by them. The stepping-B netlists are the last of the flow, so they
# are the ones proved equal to the RTL.
ci: model-test unit signoff-ci-part signoff-ci-top signoff-ci-g145 synth-part final-part check-stage-part abstract-part \
  synth-top final-top check-stage-top early check-floorplan eco-part check-stage-b0-part eco-top \
  check-stage-b0-top equiv-b0-part equiv-b0-top

# the reference model's own tests
model-test:
	python3 -m pytest -q model

# the routed level's own reports against tb/pending
check-stage-part: $(PART_OUT)/final.odb $(PART_OUT)/reports/final_ss.rpt $(PART_OUT)/reports/final_ff.rpt
	python3 flow/check_stage.py --level gharial_part --reports $(PART_OUT)/reports

check-stage-top: $(TOP_OUT)/final.odb $(TOP_OUT)/reports/final_ss.rpt $(TOP_OUT)/reports/final_ff.rpt
	python3 flow/check_stage.py --level gharial_mas --reports $(TOP_OUT)/reports

clean:
	rm -rf $(BUILD)/gharial_part $(BUILD)/gharial_mas $(BUILD)/bench $(BUILD)/signoff
include checks/checks.mk

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef PNR
include $(CHECKS_DIR)/../tools/tools.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PART_OUT ?= $(BUILD)/gharial_part
TOP_OUT ?= $(BUILD)/gharial_mas
CHECK_OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_CORNERS ?= ss tt ff
CHECK_MODES ?= func shift
# b0_ times the layouts by the stepping-B constraints
CHECK_MODE_PREFIX ?=
FLAT_CORNERS ?= ss ff

# targets
CLOCK_TRANSITION_PS ?= 60
PARTITION_SKEW_PS ?= 60
HIERARCHY_SKEW_PS ?= 120
SLVT_PERCENT ?= 25
HOLD_AREA_PERCENT ?= 7
UTILIZATION_START_PERCENT ?= 62
XPROP_SETTLE_CYCLES ?= 16

# hold repair names its buffers hold1, hold2 and so on
HOLD_PREFIX ?= hold

CHECK_LEFS ?= $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef)
PART_CHECK_LEF ?= $(PART_OUT)/abstract/gharial_part.lef
CELLS_PART_DEF ?= $(PART_OUT)/final.def
CELLS_TOP_DEF ?= $(TOP_OUT)/final.def
SIM_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SEED ?= 1

# Each level is timed from its routed netlist and the SPEF that the flow's last
# stage extracts from the same database. A sign-off run's SPEF can stand in by
# these variables. The top reads each partition's SPEF once for every instance.
PART_CHECK_SPEF ?= $(PART_OUT)/final.spef
TOP_CHECK_SPEF ?= $(TOP_OUT)/final.spef
part_inputs = $(PART_OUT)/final.v $(PART_CHECK_SPEF)
top_inputs = $(TOP_OUT)/final.v $(TOP_CHECK_SPEF) $(part_inputs)
check_env = FLOW_DIR=$(or $(FLOW_DIR),flow) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) BLOCK_LEFS= BLOCK_LIBS= \
  TIMER_SETTINGS=$(TIMER_SETTINGS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
part_check_env = $(check_env) DESIGN=gharial_part OUT_DIR=$(PART_OUT) NETLISTS=$(PART_OUT)/final.v \
  SPEF=$(PART_CHECK_SPEF) BLOCK= BLOCK_SPEF=
top_check_env = $(check_env) DESIGN=gharial_mas OUT_DIR=$(TOP_OUT) NETLISTS="$(PART_OUT)/final.v $(TOP_OUT)/final.v" \
  SPEF=$(TOP_CHECK_SPEF) BLOCK=gharial_part BLOCK_SPEF=$(PART_CHECK_SPEF)
clock_limits = --transition-limit $(CLOCK_TRANSITION_PS) --skew-limit $(PARTITION_SKEW_PS) \
  --hierarchy-limit $(HIERARCHY_SKEW_PS)
cell_limits = --slvt-limit $(SLVT_PERCENT) --hold-limit $(HOLD_AREA_PERCENT) --hold-prefix $(HOLD_PREFIX) \
  $(addprefix --lef ,$(CHECK_LEFS))

# A check whose input is missing fails, and so does one whose SPEF is older
# than the database it was extracted from: $(call require,FILES)
define require
	@for file in $(1); do \
	  if [ ! -f $$file ]; then echo "FAIL $@: $$file does not exist yet"; exit 1; fi; \
	done
	@for spef in $(filter %.spef,$(1)); do \
	  if [ $$(dirname $$spef)/final.odb -nt $$spef ]; then echo "FAIL $@: $$spef is older than the layout"; exit 1; fi; \
	done
endef

# one router session for each corner and mode:
# $(call sessions,ENVIRONMENT,LEVEL,SCRIPT,CORNERS,MODES)
define sessions
	@mkdir -p $(CHECK_OUT)/$(2)
	@for corner in $(4); do for mode in $(5); do \
	  report=$(CHECK_OUT)/$(2)/$(basename $(3))_$${corner}_$${mode}.tsv; \
	  log=$${report%.tsv}.log; \
	  rm -f $$report; \
	  echo "$(basename $(3)) $(2) $$corner $$mode"; \
	  $(1) CORNER=$$corner MODE=$$mode SDC=constraints/$(2).$(CHECK_MODE_PREFIX)$$mode.sdc REPORT=$$report \
	    $(PNR) -exit $(CHECKS_DIR)/$(3) > $$log 2>&1 || \
	    { tail -20 $$log; echo "FAIL $@: the router stopped, see $$log"; exit 1; }; \
	done; done
endef

reports = $(foreach corner,$(3),$(foreach mode,$(4),$(CHECK_OUT)/$(1)/$(2)_$(corner)_$(mode).tsv))

.PHONY: port-usage checks check-clocks-part check-clocks-top check-cells-part check-cells-top check-scan-part check-scan-top \
  check-flat check-xprop

check-clocks-part:
	$(call require,$(part_inputs))
	$(call sessions,$(part_check_env),gharial_part,clocks.tcl,$(CHECK_CORNERS),$(CHECK_MODES))
	@set -o pipefail; python3 $(CHECKS_DIR)/clocks.py $(clock_limits) \
	  $(call reports,gharial_part,clocks,$(CHECK_CORNERS),$(CHECK_MODES)) | tee $(CHECK_OUT)/gharial_part/clocks.txt

# the top flat, so that its tree is judged together with every partition's
check-clocks-top:
	$(call require,$(top_inputs))
	$(call sessions,$(top_check_env),gharial_mas,clocks.tcl,$(CHECK_CORNERS),$(CHECK_MODES))
	@set -o pipefail; python3 $(CHECKS_DIR)/clocks.py $(clock_limits) \
	  $(call reports,gharial_mas,clocks,$(CHECK_CORNERS),$(CHECK_MODES)) | tee $(CHECK_OUT)/gharial_mas/clocks.txt

check-cells-part:
	$(call require,$(CELLS_PART_DEF))
	@mkdir -p $(CHECK_OUT)/gharial_part
	@set -o pipefail; python3 $(CHECKS_DIR)/cells.py --level gharial_part --def $(CELLS_PART_DEF) $(cell_limits) \
	  --utilization-start $(UTILIZATION_START_PERCENT) | tee $(CHECK_OUT)/gharial_part/cells.txt

check-cells-top:
	$(call require,$(CELLS_TOP_DEF) $(PART_CHECK_LEF))
	@mkdir -p $(CHECK_OUT)/gharial_mas
	@set -o pipefail; python3 $(CHECKS_DIR)/cells.py --level gharial_mas --def $(CELLS_TOP_DEF) $(cell_limits) \
	  --lef $(PART_CHECK_LEF) | tee $(CHECK_OUT)/gharial_mas/cells.txt

# setup and hold of the top with its eight partitions, at the slow and fast corners
check-flat:
	$(call require,$(top_inputs))
	$(call sessions,$(top_check_env),gharial_mas,timing.tcl,$(FLAT_CORNERS),$(CHECK_MODES))
	@set -o pipefail; python3 $(CHECKS_DIR)/flat.py --blocks 8 \
	  $(call reports,gharial_mas,timing,$(FLAT_CORNERS),$(CHECK_MODES)) | tee $(CHECK_OUT)/gharial_mas/flat.txt

# four-state run of the top's RTL through resets; the bench prints the verdict
XPROP_DESIGN ?= designs/gharial_mas.json
XPROP_BENCH ?= tb/gharial_mas_xprop_tb.sv

check-xprop:
	@mkdir -p $(CHECK_OUT)/xprop
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); files = design["files"]; \
	  files += [m["model"] for m in design["macros"] if m["model"] not in files]; print("\n".join(files + sys.argv[2:]))' \
	  $(XPROP_DESIGN) $(XPROP_BENCH) > $(CHECK_OUT)/xprop/files.f
	@log=$(CHECK_OUT)/xprop/run.log; \
	$(call simulate,$(CHECK_OUT)/xprop/files.f,gharial_mas_xprop_tb,+settle=$(XPROP_SETTLE_CYCLES) +seed=$(SIM_SEED),$$log); \
	status=$$?; grep -h '^ERROR' $$log | head -5; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then grep -h '^PASS xprop' $$log; \
	else grep -h '^FAIL xprop' $$log || echo "FAIL xprop gharial_mas: the simulation did not finish, see $$log"; exit 1; fi

# a shift through every scan chain of the routed netlists; the top's chains pass
# through each partition's
SCAN_MODELS ?= tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv
scan_shift = python3 flow/scan_shift_sim.py --cells $(PLATFORM_DIR)/verilog/stdcell --models $(SCAN_MODELS) \
  --sim "$(SCAN_SIM)" --seed $(SIM_SEED)

check-scan-part:
	$(call require,$(PART_OUT)/final.v $(PART_OUT)/scan_chains.txt)
	$(scan_shift) --netlist $(PART_OUT)/final.v --chains $(PART_OUT)/scan_chains.txt --out $(CHECK_OUT)/gharial_part/scan

check-scan-top:
	$(call require,$(TOP_OUT)/final.v $(TOP_OUT)/scan_chains.txt $(PART_OUT)/final.v $(PART_OUT)/scan_chains.txt)
	$(scan_shift) --netlist $(TOP_OUT)/final.v --chains $(TOP_OUT)/scan_chains.txt \
	  --block gharial_part $(PART_OUT)/final.v $(PART_OUT)/scan_chains.txt --out $(CHECK_OUT)/gharial_mas/scan

# What the top uses of each partition port's cycle, from which the plan derives the
# partition's budgets; outside make checks, since it judges nothing.
port-usage:
	$(call require,$(top_inputs))
	@mkdir -p $(CHECK_OUT)/gharial_mas
	@$(top_check_env) CORNER=ss MODE=func SDC=constraints/gharial_mas.$(CHECK_MODE_PREFIX)func.sdc \
	  REPORT=$(CHECK_OUT)/gharial_mas/port_usage.tsv \
	  $(PNR) -exit flow/port_usage.tcl > $(CHECK_OUT)/gharial_mas/port_usage.log 2>&1 || \
	  { tail -20 $(CHECK_OUT)/gharial_mas/port_usage.log; exit 1; }
	@set -o pipefail; python3 flow/port_usage.py $(CHECK_OUT)/gharial_mas/port_usage.tsv | tee $(CHECK_OUT)/gharial_mas/port_usage.txt

# every check, each run even when another fails
check_targets := check-clocks-part check-cells-part check-scan-part check-clocks-top check-cells-top check-scan-top \
  check-flat check-xprop
checks:
	@failed=""; \
	for target in $(check_targets); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "PASS checks"

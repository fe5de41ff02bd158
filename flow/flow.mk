FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef PNR
include $(FLOW_DIR)/../tools/tools.mk
endif

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
IMAGE_TOOL ?= openroad

PART_OUT ?= $(BUILD)/gharial_part
PART_NETLIST ?= $(PART_OUT)/synth/gharial_part.v
PART_SDC ?= constraints/gharial_part.func.sdc
TOP_OUT ?= $(BUILD)/gharial_mas
TOP_NETLIST ?= $(TOP_OUT)/synth/gharial_mas.v
TOP_SDC ?= constraints/gharial_mas.func.sdc

PART_ABSTRACT := $(PART_OUT)/abstract
PART_LEF := $(PART_ABSTRACT)/gharial_part.lef
PART_VIEWS := $(PART_LEF) $(foreach corner,ss tt ff,$(PART_ABSTRACT)/gharial_part_$(corner).lib)
TOP_ABSTRACT := $(TOP_OUT)/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/gharial_mas.lef $(foreach corner,ss tt ff,$(TOP_ABSTRACT)/gharial_mas_$(corner).lib)
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# a speed grade's settings, read over each level's own (flow/g145.mk)
PART_GRADE_SETTINGS ?=
TOP_GRADE_SETTINGS ?=

flow_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) CORNER=ss \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)
part_env = $(flow_env) DESIGN=gharial_part OUT_DIR=$(PART_OUT) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) \
  BLOCK_LEFS= BLOCK_LIBS= GRADE_SETTINGS=$(PART_GRADE_SETTINGS)
top_env = $(flow_env) DESIGN=gharial_mas OUT_DIR=$(TOP_OUT) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(PART_LEF) BLOCK_LIBS=$(PART_ABSTRACT)/gharial_part_ss.lib GRADE_SETTINGS=$(TOP_GRADE_SETTINGS)

# one stage in the router: $(call run_stage,ENVIRONMENT,SCRIPT); the log keeps the target's name
define run_stage
	@mkdir -p $(dir $@)logs
	@echo "$(notdir $(2)) -> $@"
	@$(1) $(PNR) -exit $(2) > $(dir $@)logs/$(notdir $(basename $@)).log 2>&1 || \
	  { tail -40 $(dir $@)logs/$(notdir $(basename $@)).log; exit 1; }
endef

# pictures come from the open tool, since the router draws none:
# $(call draw,DEF,HIDDEN_LAYERS,MICRONS_PER_PIXEL,BLOCK_LEFS)
define draw
	@echo "picture -> $@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(4)" IMAGE_DEF=$(1) \
	  IMAGE_HIDDEN="$(2)" IMAGE_RESOLUTION=$(3) IMAGE_FILE=$@ \
	  $(IMAGE_TOOL) -exit $(FLOW_DIR)/image.tcl > $(dir $@)logs/$(notdir $(basename $@))_image.log 2>&1 || \
	  { tail -20 $(dir $@)logs/$(notdir $(basename $@))_image.log; exit 1; }
endef

.PHONY: floorplan-part pdn-part place-part cts-part route-part final-part abstract-part \
  floorplan-top pdn-top place-top cts-top route-top final-top abstract-top \
  check-floorplan check-floorplan-part check-floorplan-top pins

# partition
floorplan-part: $(PART_OUT)/floorplan.odb
pdn-part: $(PART_OUT)/pdn.odb
place-part: $(PART_OUT)/place.odb $(PART_OUT)/floorplan.png $(PART_OUT)/place.png
cts-part: $(PART_OUT)/cts.odb $(PART_OUT)/reports/cts_ss.rpt $(PART_OUT)/reports/cts_ff.rpt
route-part: $(PART_OUT)/route.odb
final-part: $(PART_OUT)/final.odb $(PART_OUT)/final.gds $(PART_OUT)/final.png \
  $(PART_OUT)/reports/final_ss.rpt $(PART_OUT)/reports/final_ff.rpt $(PART_OUT)/pins.txt
abstract-part: $(PART_VIEWS)

$(PART_OUT)/floorplan.odb: $(PART_NETLIST) $(PART_SDC) $(FLOW_DIR)/read_design.tcl $(LAYOUT_HOOKS) \
    $(FLOW_DIR)/gharial_part/settings.tcl $(FLOW_DIR)/gharial_part/floorplan.tcl $(PART_GRADE_SETTINGS)
	$(call run_stage,$(part_env),$(FLOW_DIR)/gharial_part/floorplan.tcl)

$(PART_OUT)/pdn.odb: $(PART_OUT)/floorplan.odb $(FLOW_DIR)/gharial_part/pdn.tcl $(PART_GRADE_SETTINGS)
	$(call run_stage,$(part_env),$(FLOW_DIR)/gharial_part/pdn.tcl)

$(PART_OUT)/place.odb: $(PART_OUT)/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/estimate.tcl $(PART_GRADE_SETTINGS)
	$(call run_stage,$(part_env),$(FLOW_DIR)/place.tcl)

# the repairs behind the tree see the slow and the fast corner at once
$(PART_OUT)/cts.odb: $(PART_OUT)/place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/gharial_part/settings.tcl $(PART_GRADE_SETTINGS)
	$(call run_stage,$(part_env) CORNER="ss ff",$(FLOW_DIR)/cts.tcl)

$(PART_OUT)/route.odb: $(PART_OUT)/cts.odb $(FLOW_DIR)/route.tcl $(PART_GRADE_SETTINGS)
	$(call run_stage,$(part_env) CORNER="ss ff",$(FLOW_DIR)/route.tcl)

$(PART_OUT)/final.odb: $(PART_OUT)/route.odb $(FLOW_DIR)/finish.tcl $(PART_GRADE_SETTINGS)
	$(call run_stage,$(part_env),$(FLOW_DIR)/finish.tcl)

# the fakeram views have no layout, so their cells stay empty
$(PART_OUT)/final.gds: $(PART_OUT)/final.odb $(FLOW_DIR)/gds.py
	@echo "gds.py -> $@"
	@$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(PART_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fake*' \
	  --out $@ > $(PART_OUT)/logs/final_gds.log 2>&1 || { tail -20 $(PART_OUT)/logs/final_gds.log; exit 1; }

# timing of a stage, one corner a session
$(PART_OUT)/reports/cts_%.rpt: $(PART_OUT)/cts.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(part_env) STAGE=cts CORNER=$*,$(FLOW_DIR)/report.tcl)

$(PART_OUT)/reports/final_%.rpt: $(PART_OUT)/final.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(part_env) STAGE=final CORNER=$*,$(FLOW_DIR)/report.tcl)

$(PART_OUT)/floorplan.png: $(PART_OUT)/pdn.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(PART_OUT)/pdn.def,M1 M2,0.1,)

$(PART_OUT)/place.png: $(PART_OUT)/place.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(PART_OUT)/place.def,M1 M2 M5,0.1,)

$(PART_OUT)/final.png: $(PART_OUT)/final.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(PART_OUT)/final.def,M1 M6,0.1,)

# views for the top, one session a corner, since a view written with several
# corners loaded takes the slow clock-to-output
$(PART_ABSTRACT)/gharial_part_%.lib: $(PART_OUT)/final.odb $(FLOW_DIR)/abstract.tcl
	$(call run_stage,$(part_env) CORNER=$*,$(FLOW_DIR)/abstract.tcl)

$(PART_LEF): $(PART_ABSTRACT)/gharial_part_ss.lib

# top
floorplan-top: $(TOP_OUT)/floorplan.odb
pdn-top: $(TOP_OUT)/pdn.odb
place-top: $(TOP_OUT)/place.odb $(TOP_OUT)/floorplan.png $(TOP_OUT)/place.png
cts-top: $(TOP_OUT)/cts.odb $(TOP_OUT)/reports/cts_ss.rpt $(TOP_OUT)/reports/cts_ff.rpt
route-top: $(TOP_OUT)/route.odb
final-top: $(TOP_OUT)/final.odb $(TOP_OUT)/final.gds $(TOP_OUT)/final.png \
  $(TOP_OUT)/reports/final_ss.rpt $(TOP_OUT)/reports/final_ff.rpt $(TOP_OUT)/pins.txt
abstract-top: $(TOP_VIEWS)

$(TOP_OUT)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(PART_VIEWS) $(FLOW_DIR)/read_design.tcl $(LAYOUT_HOOKS) \
    $(FLOW_DIR)/gharial_mas/settings.tcl $(FLOW_DIR)/gharial_mas/floorplan.tcl $(TOP_GRADE_SETTINGS)
	$(call run_stage,$(top_env),$(FLOW_DIR)/gharial_mas/floorplan.tcl)

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/floorplan.odb $(FLOW_DIR)/gharial_mas/pdn.tcl $(TOP_GRADE_SETTINGS)
	$(call run_stage,$(top_env),$(FLOW_DIR)/gharial_mas/pdn.tcl)

# the top's placement keeps its channels for wires
$(TOP_OUT)/place.odb: $(TOP_OUT)/pdn.odb $(FLOW_DIR)/gharial_mas/place.tcl $(FLOW_DIR)/estimate.tcl \
    $(FLOW_DIR)/scan_stitch.tcl $(TOP_GRADE_SETTINGS)
	$(call run_stage,$(top_env),$(FLOW_DIR)/gharial_mas/place.tcl)

# the top's own tree, since its sinks are partitions, the divider's gate and the freeze gate
$(TOP_OUT)/cts.odb: $(TOP_OUT)/place.odb $(FLOW_DIR)/gharial_mas/cts.tcl $(FLOW_DIR)/gharial_mas/settings.tcl $(TOP_GRADE_SETTINGS)
	$(call run_stage,$(top_env) CORNER="ss ff",$(FLOW_DIR)/gharial_mas/cts.tcl)

$(TOP_OUT)/route.odb: $(TOP_OUT)/cts.odb $(FLOW_DIR)/route.tcl $(TOP_GRADE_SETTINGS)
	$(call run_stage,$(top_env) CORNER="ss ff",$(FLOW_DIR)/route.tcl)

$(TOP_OUT)/final.odb: $(TOP_OUT)/route.odb $(FLOW_DIR)/finish.tcl $(TOP_GRADE_SETTINGS)
	$(call run_stage,$(top_env),$(FLOW_DIR)/finish.tcl)

# every partition takes the layout of the routed partition
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(PART_OUT)/final.gds $(FLOW_DIR)/gds.py
	@echo "gds.py -> $@"
	@$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(TOP_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(PART_LEF)) $(addprefix --gds ,$(KIT_GDS) $(PART_OUT)/final.gds) \
	  --out $@ > $(TOP_OUT)/logs/final_gds.log 2>&1 || { tail -20 $(TOP_OUT)/logs/final_gds.log; exit 1; }

$(TOP_OUT)/reports/cts_%.rpt: $(TOP_OUT)/cts.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(top_env) STAGE=cts CORNER=$*,$(FLOW_DIR)/report.tcl)

$(TOP_OUT)/reports/final_%.rpt: $(TOP_OUT)/final.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(top_env) STAGE=final CORNER=$*,$(FLOW_DIR)/report.tcl)

# The top's LEF is obstructed over the L alone and up to M7, its top routing layer,
# so that the chip can use the notch and reach the M7 supply pins from above.
TOP_ROUTING_TOP := M7
LEF_OUTLINE_OPTIONS ?=
lef_outline = $(PYTHON_EXE) $(FLOW_DIR)/lef_outline.py --def $(1) --top-layer $(TOP_ROUTING_TOP) $(LEF_OUTLINE_OPTIONS) $(2)

$(TOP_ABSTRACT)/gharial_mas_%.lib: $(TOP_OUT)/final.odb $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/lef_outline.py
	$(call run_stage,$(top_env) CORNER=$*,$(FLOW_DIR)/abstract.tcl)
	@if [ $* = ss ]; then $(call lef_outline,$(TOP_OUT)/final.def,$(TOP_ABSTRACT)/gharial_mas.lef); fi

$(TOP_ABSTRACT)/gharial_mas.lef: $(TOP_ABSTRACT)/gharial_mas_ss.lib

$(TOP_OUT)/floorplan.png: $(TOP_OUT)/pdn.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(TOP_OUT)/pdn.def,M1 M2 M5 M6,0.2,$(PART_LEF))

$(TOP_OUT)/place.png: $(TOP_OUT)/place.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(TOP_OUT)/place.def,M1 M2 M5 M6 M7,0.2,$(PART_LEF))

$(TOP_OUT)/final.png: $(TOP_OUT)/final.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(TOP_OUT)/final.def,M1 M2 M7,0.2,$(PART_LEF))

# pin-order tables
# The floorplan places the signal pins and the power grid adds the supply pins, so
# the grid's DEF is the first to hold every pin. No later stage moves one, which the
# sign-off of stepping B confirms on its final layouts.
PIN_TABLES ?= doc/pins

$(PART_OUT)/pins.txt: $(PART_OUT)/pdn.odb $(FLOW_DIR)/pin_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/pin_table.py --def $(PART_OUT)/pdn.def --out $@

$(TOP_OUT)/pins.txt: $(TOP_OUT)/pdn.odb $(FLOW_DIR)/pin_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/pin_table.py --def $(TOP_OUT)/pdn.def --out $@

# renews the committed tables after a layout change that moves a pin
pins: $(PART_OUT)/pins.txt $(TOP_OUT)/pins.txt
	@mkdir -p $(PIN_TABLES)
	cp $(PART_OUT)/pins.txt $(PIN_TABLES)/gharial_part.txt
	cp $(TOP_OUT)/pins.txt $(PIN_TABLES)/gharial_mas.txt

# floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: $(PART_OUT)/place.odb
	python3 $(FLOW_DIR)/check_scan.py $(PART_OUT)/place.v
	python3 $(FLOW_DIR)/check_floorplan.py --level gharial_part --settings $(FLOW_DIR)/gharial_part/settings.tcl \
	  --floorplan $(PART_OUT)/floorplan.def --placed $(PART_OUT)/place.def $(addprefix --lef ,$(KIT_LEFS))

check-floorplan-top: $(TOP_OUT)/place.odb
	python3 $(FLOW_DIR)/check_scan.py --block gharial_part $(TOP_OUT)/place.v
	python3 $(FLOW_DIR)/check_floorplan.py --level gharial_mas --settings $(FLOW_DIR)/gharial_mas/settings.tcl \
	  --placed $(TOP_OUT)/place.def $(addprefix --lef ,$(KIT_LEFS) $(PART_LEF))

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# stepping B
# An ECO on each level's routed stepping-A database, under the stepping-B
# constraints. The top's ECO starts once the partition's is done and reads its
# views.
PART_B0 ?= $(PART_OUT)/b0
TOP_B0 ?= $(TOP_OUT)/b0
PART_B0_LEF := $(PART_B0)/abstract/gharial_part.lef
PART_B0_VIEWS := $(PART_B0_LEF) $(foreach corner,ss tt ff,$(PART_B0)/abstract/gharial_part_$(corner).lib)

eco_part_env = $(part_env) OUT_DIR=$(PART_B0) SDC=constraints/gharial_part.b0_func.sdc
eco_top_env = $(flow_env) DESIGN=gharial_mas OUT_DIR=$(TOP_B0) NETLIST=$(TOP_NETLIST) \
  SDC=constraints/gharial_mas.b0_func.sdc BLOCK_LEFS=$(PART_B0_LEF) BLOCK_LIBS=$(PART_B0)/abstract/gharial_part_ss.lib

.PHONY: eco eco-part eco-top signoff-b0-part signoff-b0-top check-stage-b0-part check-stage-b0-top \
  equiv-b0-part equiv-b0-top checks-b0 abstract-b0-top

eco: eco-part eco-top abstract-b0-top
abstract-b0-top: $(TOP_B0)/abstract/gharial_mas.lef $(foreach corner,ss tt ff,$(TOP_B0)/abstract/gharial_mas_$(corner).lib)
eco-part: $(PART_B0)/final.odb $(PART_B0)/scan_chains.txt $(PART_B0)/final.gds $(PART_B0)/reports/final_ss.rpt $(PART_B0)/reports/final_ff.rpt \
  $(PART_B0_VIEWS) $(PART_B0)/pins.txt
eco-top: $(TOP_B0)/final.odb $(TOP_B0)/scan_chains.txt $(TOP_B0)/final.gds $(TOP_B0)/reports/final_ss.rpt $(TOP_B0)/reports/final_ff.rpt \
  $(TOP_B0)/pins.txt $(TOP_B0)/final.png

# partition
# The ECO leaves the scan chains as they are.
$(PART_B0)/scan_chains.txt: $(PART_OUT)/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

$(PART_B0)/final.odb: $(PART_OUT)/final.odb $(ECO_DIR)/stepping_b.tcl $(ECO_DIR)/gharial_part.tcl \
    constraints/stepping_b.sdc constraints/gharial_part.b0_func.sdc
	@mkdir -p $(PART_B0)/reports
	$(call run_stage,$(eco_part_env) START_DB=$(PART_OUT)/final.odb CORNER="ss ff",$(ECO_DIR)/stepping_b.tcl)

$(PART_B0)/final.gds: $(PART_B0)/final.odb $(FLOW_DIR)/gds.py
	@echo "gds.py -> $@"
	@$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(PART_B0)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fake*' \
	  --out $@ > $(PART_B0)/logs/final_gds.log 2>&1 || { tail -20 $(PART_B0)/logs/final_gds.log; exit 1; }

$(PART_B0)/reports/final_%.rpt: $(PART_B0)/final.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(eco_part_env) STAGE=final CORNER=$*,$(FLOW_DIR)/report.tcl)

$(PART_B0)/abstract/gharial_part_%.lib: $(PART_B0)/final.odb $(FLOW_DIR)/abstract.tcl
	$(call run_stage,$(eco_part_env) CORNER=$*,$(FLOW_DIR)/abstract.tcl)

$(PART_B0_LEF): $(PART_B0)/abstract/gharial_part_ss.lib

# top
$(TOP_B0)/scan_chains.txt: $(TOP_OUT)/scan_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

# The block's mean clock arrival timed flat, from the stepping-A top and the
# stepping-B partition, against which the top's repairs time its inputs. The
# ECO leaves the clock trees as they are.
$(TOP_B0)/flat_reference.txt: $(TOP_OUT)/final.v $(TOP_OUT)/final.spef $(PART_B0)/final.v $(PART_B0)/final.spef \
    $(ECO_DIR)/flat_reference.tcl checks/load.tcl constraints/gharial_mas.sdc constraints/stepping_b.sdc \
    constraints/gharial_mas.b0_func.sdc
	$(call run_stage,FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  TIMER_SETTINGS=$(TIMER_SETTINGS) DESIGN=gharial_mas OUT_DIR=$(TOP_B0) BLOCK_LEFS= BLOCK_LIBS= \
	  NETLISTS="$(PART_B0)/final.v $(TOP_OUT)/final.v" SPEF=$(TOP_OUT)/final.spef BLOCK=gharial_part \
	  BLOCK_SPEF=$(PART_B0)/final.spef CORNER=ss MODE=func SDC=constraints/gharial_mas.b0_func.sdc REPORT=$@,$(ECO_DIR)/flat_reference.tcl)

$(TOP_B0)/final.odb: $(TOP_OUT)/final.odb $(PART_B0_VIEWS) $(TOP_B0)/flat_reference.txt $(ECO_DIR)/stepping_b.tcl $(LAYOUT_HOOKS) \
    $(ECO_DIR)/gharial_mas.tcl constraints/stepping_b.sdc constraints/gharial_mas.b0_func.sdc constraints/gharial_mas.sdc
	@mkdir -p $(TOP_B0)/reports
	$(call run_stage,$(eco_top_env) START_DB=$(TOP_OUT)/final.odb CORNER="ss ff" \
	  FLAT_REFERENCE=$(TOP_B0)/flat_reference.txt,$(ECO_DIR)/stepping_b.tcl)

$(TOP_B0)/final.gds: $(TOP_B0)/final.odb $(PART_B0)/final.gds $(FLOW_DIR)/gds.py
	@echo "gds.py -> $@"
	@$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(TOP_B0)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(PART_B0_LEF)) $(addprefix --gds ,$(KIT_GDS) $(PART_B0)/final.gds) \
	  --out $@ > $(TOP_B0)/logs/final_gds.log 2>&1 || { tail -20 $(TOP_B0)/logs/final_gds.log; exit 1; }

$(TOP_B0)/final.png: $(TOP_B0)/final.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(TOP_B0)/final.def,M1 M2 M7,0.2,$(PART_B0_LEF))

$(TOP_B0)/reports/final_%.rpt: $(TOP_B0)/final.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(eco_top_env) STAGE=final CORNER=$*,$(FLOW_DIR)/report.tcl)

$(TOP_B0)/abstract/gharial_mas_%.lib: $(TOP_B0)/final.odb $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/lef_outline.py
	$(call run_stage,$(eco_top_env) CORNER=$*,$(FLOW_DIR)/abstract.tcl)
	@if [ $* = ss ]; then $(call lef_outline,$(TOP_B0)/final.def,$(TOP_B0)/abstract/gharial_mas.lef); fi

$(TOP_B0)/abstract/gharial_mas.lef: $(TOP_B0)/abstract/gharial_mas_ss.lib

# pin-order tables of the final stepping-B layouts, which sign-off holds to stepping A's
$(PART_B0)/pins.txt: $(PART_B0)/final.odb $(FLOW_DIR)/pin_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/pin_table.py --def $(PART_B0)/final.def --out $@

$(TOP_B0)/pins.txt: $(TOP_B0)/final.odb $(FLOW_DIR)/pin_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/pin_table.py --def $(TOP_B0)/final.def --out $@

# sign-off of stepping B, with its own configurations
signoff-b0-part: eco-part
	signoff run signoff/gharial_part_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gharial_part_b0

signoff-b0-top: eco-top
	signoff run signoff/gharial_mas_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gharial_mas_b0

# the routed ECOs' own reports against tb/pending
check-stage-b0-part: eco-part
	python3 $(FLOW_DIR)/check_stage.py --level gharial_part-b0 --reports $(PART_B0)/reports

check-stage-b0-top: eco-top
	python3 $(FLOW_DIR)/check_stage.py --level gharial_mas-b0 --reports $(TOP_B0)/reports

# the stepping-B netlists against the frozen RTL
equiv-b0-part: eco-part
	@$(MAKE) --no-print-directory equiv-part EQUIV_NETLIST=$(PART_B0)/final.v EQUIV_OUT=$(BUILD)/equiv_b0

equiv-b0-top: eco-top
	@$(MAKE) --no-print-directory equiv-top EQUIV_NETLIST=$(TOP_B0)/final.v EQUIV_OUT=$(BUILD)/equiv_b0

# the project's own checks on the stepping-B layouts, by the stepping-B constraints
checks-b0:
	@$(MAKE) --no-print-directory checks PART_OUT=$(PART_B0) TOP_OUT=$(TOP_B0) CHECK_OUT=$(BUILD)/checks_b0 \
	  CHECK_MODE_PREFIX=b0_

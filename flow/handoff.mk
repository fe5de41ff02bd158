HANDOFF ?= $(BUILD)/handoff

# The router's extraction leaves out the via resistances and read 10% more wire
# capacitance on the partition than the sign-off command's, so the SPEF comes
# from the open tool, which matched the sign-off command's net for net.
SPEF_TOOL ?= openroad

# the sign-off runs whose input hashes the manifests look up, the top's for the
# partition's views
HANDOFF_SIGNOFF_PART ?= $(BUILD)/signoff/gharial_part/report.json
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/gharial_mas/report.json
HANDOFF_SIGNOFF_B0_PART ?= $(BUILD)/signoff/gharial_part_b0/report.json
HANDOFF_SIGNOFF_B0_TOP ?= $(BUILD)/signoff/gharial_mas_b0/report.json

# one folder of the hand-off:
# $(call handoff_folder,STEPPING,LEVEL,LAYOUT_DIR,ENVIRONMENT_NAME,MODES,SIGNOFF_REPORTS,A0_FOLDER)
# The layout, its views, its chain file and its pin table are copied from the level's build.
# Netlists and SPEF are written from the final layout, and the SDC of each mode
# with its sourced files written in.
define handoff_folder
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).odb: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).def: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $(3)/final.def $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/abstract/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/abstract/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/scan_chains.txt: $(3)/scan_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/pins.txt: $(3)/pins.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) $(FLOW_DIR)/handoff.py
	@mkdir -p $$(@D)
	python3 $(FLOW_DIR)/handoff.py sdc $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2).lvs.v &: $(3)/final.odb $(FLOW_DIR)/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff_netlist.tcl -> $(HANDOFF)/$(1)/$(2)"
	@$$($(4)) HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) $$(PNR) -exit $(FLOW_DIR)/handoff_netlist.tcl \
	  > $(HANDOFF)/logs/$(1)_$(2)_netlist.log 2>&1 || { tail -40 $(HANDOFF)/logs/$(1)_$(2)_netlist.log; exit 1; }

$(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) &: $(3)/final.odb $(FLOW_DIR)/handoff_spef.tcl
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff_spef.tcl -> $(HANDOFF)/$(1)/$(2)"
	@$$($(4)) HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) $$(SPEF_TOOL) -exit $(FLOW_DIR)/handoff_spef.tcl \
	  > $(HANDOFF)/logs/$(1)_$(2)_spef.log 2>&1 || { tail -40 $(HANDOFF)/logs/$(1)_$(2)_spef.log; exit 1; }

$(HANDOFF)/$(1)/$(2)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).odb $(2).def $(2).lef \
    $(foreach corner,ss tt ff,$(2)_$(corner).lib $(2)_$(corner).spef) $(2).v $(2).lvs.v \
    $(foreach mode,$(5),$(2).$(mode).sdc) scan_chains.txt pins.txt) $(if $(7),$(7)/manifest.txt) $(FLOW_DIR)/handoff.py
	python3 $(FLOW_DIR)/handoff.py manifest $(HANDOFF)/$(1)/$(2) $(addprefix --signoff ,$(6)) $(if $(7),--against $(7)) \
	  --copy $(2).gds=$(3)/final.gds --copy $(2).odb=$(3)/final.odb --copy $(2).def=$(3)/final.def \
	  --copy $(2).lef=$(3)/abstract/$(2).lef $(foreach corner,ss tt ff,--copy $(2)_$(corner).lib=$(3)/abstract/$(2)_$(corner).lib) \
	  --copy scan_chains.txt=$(3)/scan_chains.txt --copy pins.txt=$(3)/pins.txt
	@echo "manifest -> $$@"
endef

# The routed levels' folders take another name and other mode files for a speed grade.
HANDOFF_LEVELS ?= a0
HANDOFF_MODES ?= func shift
$(eval $(call handoff_folder,$(HANDOFF_LEVELS),gharial_part,$(PART_OUT),part_env,$(HANDOFF_MODES),$(HANDOFF_SIGNOFF_PART) $(HANDOFF_SIGNOFF_TOP),))
$(eval $(call handoff_folder,$(HANDOFF_LEVELS),gharial_mas,$(TOP_OUT),top_env,$(HANDOFF_MODES),$(HANDOFF_SIGNOFF_TOP),))
$(eval $(call handoff_folder,b0,gharial_part,$(PART_B0),eco_part_env,b0_func b0_shift,$(HANDOFF_SIGNOFF_B0_PART) $(HANDOFF_SIGNOFF_B0_TOP),$(HANDOFF)/a0/gharial_part))
$(eval $(call handoff_folder,b0,gharial_mas,$(TOP_B0),eco_top_env,b0_func b0_shift,$(HANDOFF_SIGNOFF_B0_TOP),$(HANDOFF)/a0/gharial_mas))

# The hand-off takes the layouts that make signoff judges, and the top's own views.
.PHONY: handoff handoff-levels
handoff-levels: final-part abstract-part final-top abstract-top \
  $(foreach level,gharial_part gharial_mas,$(HANDOFF)/$(HANDOFF_LEVELS)/$(level)/manifest.txt)

handoff: final-part abstract-part final-top abstract-top eco-part eco-top abstract-b0-top \
  $(foreach stepping,a0 b0,$(foreach level,gharial_part gharial_mas,$(HANDOFF)/$(stepping)/$(level)/manifest.txt))

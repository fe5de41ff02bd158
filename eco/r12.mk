# release 1.2: the metal-only change of function
# The change is made on the routed databases of the base in build/r12. The RTL
# and bench changes are patches that make applies to a copy of rtl/, tb/ and
# tests/. Both levels map the change onto spare cells, rewire them, route the
# touched nets on M1 to M4 with every other wire held, and finish as the flow's
# last stage does. The partition comes first, and the top reads its views.
ECO_R12_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
R12_SRC = $(BUILD)/src
ECO1_PART = $(PART_OUT)/eco1
ECO1_TOP = $(TOP_OUT)/eco1
ECO1_SYNTH = $(BUILD)/eco1_synth
ECO1_PART_LEF = $(ECO1_PART)/abstract/gharial_part.lef
ECO1_PART_VIEWS = $(ECO1_PART_LEF) $(foreach corner,ss tt ff,$(ECO1_PART)/abstract/gharial_part_$(corner).lib)

# the kit's slow libraries, which give the cells' functions to the mapping
eco_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,--liberty \
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(foreach vt,RVT LVT SLVT,--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eco1_part_env = $(part_env) OUT_DIR=$(ECO1_PART) ECO_SETTINGS=$(ECO_R12_DIR)/r12/gharial_part.tcl
eco1_top_env = $(top_env) OUT_DIR=$(ECO1_TOP) BLOCK_LEFS=$(ECO1_PART_LEF) \
  BLOCK_LIBS=$(ECO1_PART)/abstract/gharial_part_ss.lib ECO_SETTINGS=$(ECO_R12_DIR)/r12/gharial_mas.tcl

.PHONY: eco1-src eco1-synth eco1-part eco1-top

# patched copy
eco1-src: $(R12_SRC)/patched

$(R12_SRC)/patched: $(ECO_R12_DIR)/r12/rtl.patch $(ECO_R12_DIR)/r12/tb.patch $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*.f)
	@rm -rf $(R12_SRC) && mkdir -p $(R12_SRC)
	cp -r rtl tb tests $(R12_SRC)/
	cd $(R12_SRC) && patch -p1 --quiet < $(CURDIR)/$(ECO_R12_DIR)/r12/rtl.patch \
	  && patch -p1 --quiet < $(CURDIR)/$(ECO_R12_DIR)/r12/tb.patch
	python3 model/make_cases.py --release 1.2 --out $(R12_SRC)/tests/cases > $(R12_SRC)/cases.log
	@touch $@

# synthesis of the patched RTL, which the equivalence proofs and the sign-off read
eco1-synth: $(ECO1_SYNTH)/gharial_part/gharial_part.v $(ECO1_SYNTH)/gharial_mas/gharial_mas.v

$(ECO1_SYNTH)/gharial_part/gharial_part.v: $(R12_SRC)/patched $(PART_SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,gharial_part,$(dir $@),$(PART_SDC),,$(addprefix $(R12_SRC)/,$(PART_RTL)))

$(ECO1_SYNTH)/gharial_mas/gharial_mas.v: $(R12_SRC)/patched $(TOP_SDC) tools/synth.tcl $(ECO1_PART)/abstract/gharial_part_ss.lib
	@mkdir -p $(dir $@)
	$(call synthesize,gharial_mas,$(dir $@),$(TOP_SDC),-box gharial_part -lib $(ECO1_PART)/abstract/gharial_part_ss.lib,$(addprefix $(R12_SRC)/,$(TOP_RTL)))

# partition
eco1-part: $(ECO1_PART)/final.odb $(ECO1_PART)/final.gds $(ECO1_PART)/final.png $(ECO1_PART)/reports/final_ss.rpt \
  $(ECO1_PART)/reports/final_ff.rpt $(ECO1_PART_VIEWS) $(ECO1_PART)/pins.txt $(ECO1_PART)/scan_chains.txt \
  $(ECO1_PART)/masks.txt
	@if grep -h "(VIOLATED)" $(ECO1_PART)/reports/final_ss.rpt $(ECO1_PART)/reports/final_ff.rpt; then \
	  echo "FAIL eco1-part: the change leaves the violations above"; exit 1; fi

$(ECO1_PART)/changes.tcl: $(PART_OUT)/final.odb $(ECO_R12_DIR)/r12/gharial_part.changes $(ECO_R12_DIR)/map_change.py
	@mkdir -p $(dir $@)
	python3 $(ECO_R12_DIR)/map_change.py --netlist $(PART_OUT)/final.v --def $(PART_OUT)/final.def $(eco_liberty) \
	  --constant scan_en=0 --constant test_mode=0 --changes $(ECO_R12_DIR)/r12/gharial_part.changes --tcl $@ --table $(ECO1_PART)/spares.tsv

$(ECO1_PART)/edit.def: $(ECO1_PART)/changes.tcl $(ECO_R12_DIR)/metal_edit.tcl $(ECO_R12_DIR)/r12/gharial_part.tcl
	$(call run_stage,$(eco1_part_env) START_DB=$(PART_OUT)/final.odb CHANGES=$<,$(ECO_R12_DIR)/metal_edit.tcl)

$(ECO1_PART)/scratch.def: $(ECO1_PART)/edit.def $(ECO_R12_DIR)/metal_route.tcl
	$(call run_stage,$(eco1_part_env),$(ECO_R12_DIR)/metal_route.tcl)

$(ECO1_PART)/spliced.def: $(ECO1_PART)/scratch.def $(ECO_R12_DIR)/splice_routes.py
	python3 $(ECO_R12_DIR)/splice_routes.py --edit $(ECO1_PART)/edit.def --scratch $< --rerouted $(ECO1_PART)/rerouted.txt \
	  --kept $(ECO1_PART)/kept.txt --top-level 4 --out $@

$(ECO1_PART)/route.odb: $(ECO1_PART)/spliced.def $(ECO_R12_DIR)/load_def.tcl
	@mkdir -p $(ECO1_PART)/reports
	$(call run_stage,$(eco1_part_env),$(ECO_R12_DIR)/load_def.tcl)

# the flow's last stage, its reports, views and picture, on the changed layout
$(ECO1_PART)/final.odb: $(ECO1_PART)/route.odb $(FLOW_DIR)/finish.tcl
	$(call run_stage,$(eco1_part_env),$(FLOW_DIR)/finish.tcl)

$(ECO1_PART)/final.gds: $(ECO1_PART)/final.odb $(FLOW_DIR)/gds.py
	@echo "gds.py -> $@"
	@$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(ECO1_PART)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fake*' \
	  --out $@ > $(ECO1_PART)/logs/final_gds.log 2>&1 || { tail -20 $(ECO1_PART)/logs/final_gds.log; exit 1; }

$(ECO1_PART)/reports/final_%.rpt: $(ECO1_PART)/final.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(eco1_part_env) STAGE=final CORNER=$*,$(FLOW_DIR)/report.tcl)

$(ECO1_PART)/abstract/gharial_part_%.lib: $(ECO1_PART)/final.odb $(FLOW_DIR)/abstract.tcl
	$(call run_stage,$(eco1_part_env) CORNER=$*,$(FLOW_DIR)/abstract.tcl)

$(ECO1_PART_LEF): $(ECO1_PART)/abstract/gharial_part_ss.lib

$(ECO1_PART)/final.png: $(ECO1_PART)/final.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(ECO1_PART)/final.def,M1 M6,0.1,)

$(ECO1_PART)/pins.txt: $(ECO1_PART)/final.odb $(FLOW_DIR)/pin_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/pin_table.py --def $(ECO1_PART)/final.def --out $@

$(ECO1_PART)/scan_chains.txt: $(PART_OUT)/scan_chains.txt
	cp $< $@

# the masks that differ from the base's, read from both routed layouts
$(ECO1_PART)/masks.txt: $(ECO1_PART)/final.odb $(ECO_R12_DIR)/splice_routes.py
	python3 $(ECO_R12_DIR)/splice_routes.py --compare $(PART_OUT)/final.def $(ECO1_PART)/final.def --top-level 4 \
	  --nets $(ECO1_PART)/changed_nets.txt | tee $@

# top
eco1-top: $(ECO1_TOP)/final.odb $(ECO1_TOP)/final.gds $(ECO1_TOP)/final.png $(ECO1_TOP)/reports/final_ss.rpt \
  $(ECO1_TOP)/reports/final_ff.rpt $(foreach corner,ss tt ff,$(ECO1_TOP)/abstract/gharial_mas_$(corner).lib) \
  $(ECO1_TOP)/pins.txt $(ECO1_TOP)/scan_chains.txt $(ECO1_TOP)/masks.txt
	@if grep -h "(VIOLATED)" $(ECO1_TOP)/reports/final_ss.rpt $(ECO1_TOP)/reports/final_ff.rpt; then \
	  echo "FAIL eco1-top: the change leaves the violations above"; exit 1; fi

$(ECO1_TOP)/changes.tcl: $(TOP_OUT)/final.odb $(ECO_R12_DIR)/r12/gharial_mas.changes $(ECO_R12_DIR)/map_change.py
	@mkdir -p $(dir $@)
	python3 $(ECO_R12_DIR)/map_change.py --netlist $(TOP_OUT)/final.v --def $(TOP_OUT)/final.def $(eco_liberty) \
	  --box gharial_part --constant scan_en=0 --constant test_mode=0 --changes $(ECO_R12_DIR)/r12/gharial_mas.changes --tcl $@ --table $(ECO1_TOP)/spares.tsv

$(ECO1_TOP)/edit.def: $(ECO1_TOP)/changes.tcl $(ECO_R12_DIR)/metal_edit.tcl $(ECO_R12_DIR)/r12/gharial_mas.tcl $(ECO1_PART_VIEWS)
	$(call run_stage,$(eco1_top_env) START_DB=$(TOP_OUT)/final.odb CHANGES=$<,$(ECO_R12_DIR)/metal_edit.tcl)

$(ECO1_TOP)/scratch.def: $(ECO1_TOP)/edit.def $(ECO_R12_DIR)/metal_route.tcl
	$(call run_stage,$(eco1_top_env),$(ECO_R12_DIR)/metal_route.tcl)

$(ECO1_TOP)/spliced.def: $(ECO1_TOP)/scratch.def $(ECO_R12_DIR)/splice_routes.py
	python3 $(ECO_R12_DIR)/splice_routes.py --edit $(ECO1_TOP)/edit.def --scratch $< --rerouted $(ECO1_TOP)/rerouted.txt \
	  --kept $(ECO1_TOP)/kept.txt --top-level 4 --out $@

$(ECO1_TOP)/route.odb: $(ECO1_TOP)/spliced.def $(ECO_R12_DIR)/load_def.tcl
	@mkdir -p $(ECO1_TOP)/reports
	$(call run_stage,$(eco1_top_env),$(ECO_R12_DIR)/load_def.tcl)

$(ECO1_TOP)/final.odb: $(ECO1_TOP)/route.odb $(FLOW_DIR)/finish.tcl
	$(call run_stage,$(eco1_top_env),$(FLOW_DIR)/finish.tcl)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.odb $(ECO1_PART)/final.gds $(FLOW_DIR)/gds.py
	@echo "gds.py -> $@"
	@$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(ECO1_TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(ECO1_PART_LEF)) $(addprefix --gds ,$(KIT_GDS) $(ECO1_PART)/final.gds) \
	  --out $@ > $(ECO1_TOP)/logs/final_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/final_gds.log; exit 1; }

$(ECO1_TOP)/reports/final_%.rpt: $(ECO1_TOP)/final.odb $(FLOW_DIR)/report.tcl
	$(call run_stage,$(eco1_top_env) STAGE=final CORNER=$*,$(FLOW_DIR)/report.tcl)

$(ECO1_TOP)/abstract/gharial_mas_%.lib: $(ECO1_TOP)/final.odb $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/lef_outline.py
	$(call run_stage,$(eco1_top_env) CORNER=$*,$(FLOW_DIR)/abstract.tcl)
	@if [ $* = ss ]; then $(call lef_outline,$(ECO1_TOP)/final.def,$(ECO1_TOP)/abstract/gharial_mas.lef); fi

$(ECO1_TOP)/final.png: $(ECO1_TOP)/final.odb $(FLOW_DIR)/image.tcl
	$(call draw,$(ECO1_TOP)/final.def,M1 M2 M7,0.2,$(ECO1_PART_LEF))

$(ECO1_TOP)/pins.txt: $(ECO1_TOP)/final.odb $(FLOW_DIR)/pin_table.py
	$(PYTHON_EXE) $(FLOW_DIR)/pin_table.py --def $(ECO1_TOP)/final.def --out $@

$(ECO1_TOP)/scan_chains.txt: $(TOP_OUT)/scan_chains.txt
	cp $< $@

$(ECO1_TOP)/masks.txt: $(ECO1_TOP)/final.odb $(ECO_R12_DIR)/splice_routes.py
	python3 $(ECO_R12_DIR)/splice_routes.py --compare $(TOP_OUT)/final.def $(ECO1_TOP)/final.def --top-level 4 \
	  --nets $(ECO1_TOP)/changed_nets.txt | tee $@

# the patched unit benches of the changed units, as the unit target runs the released ones
R12_UNIT_BENCHES := coef_regs_tb axil_slave_tb lockstep_tb

.PHONY: unit-r12
unit-r12: $(R12_SRC)/patched
	@mkdir -p $(BUILD)/unit_r12
	@failed=0; \
	for bench in $(R12_UNIT_BENCHES); do \
	  log=$(BUILD)/unit_r12/$$bench.log; \
	  printf '$(R12_SRC)/%s\n' tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv $(TOP_RTL) \
	    tb/gharial_tb_pkg.sv tb/link_source.sv tb/unit/$$bench.sv > $(BUILD)/unit_r12/$$bench.f; \
	  if $(call simulate,$(BUILD)/unit_r12/$$bench.f,$$bench,,$$log) && tail -n 1 $$log | grep -q 'PASS$$'; then \
	    echo "pass  $$bench (release 1.2)"; \
	  else \
	    echo "FAIL  $$bench (release 1.2), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# release 1.2
# The base is the 1.45 GHz grade with spare cells, built from the released RTL by
# the same layout scripts into a folder of its own. Outlines, pins, macro
# placement, the power grid and the scan chains' ports stay as 1.1's. The
# metal-only change of function on the base's routed databases is in eco/r12.mk.
R12_BUILD := $(BUILD)/r12
r12_make = $(MAKE) --no-print-directory BUILD=$(R12_BUILD) \
  PART_SDC=constraints/gharial_part.g145_func.sdc TOP_SDC=constraints/gharial_mas.g145_func.sdc \
  PART_GRADE_SETTINGS=flow/gharial_part/r12.tcl TOP_GRADE_SETTINGS=flow/gharial_mas/r12.tcl \
  CHECK_MODE_PREFIX=g145_

.PHONY: layout-r12 layout-r12-part layout-r12-top check-floorplan-r12 checks-r12-base \
  signoff-r12-base-part signoff-r12-base-top

layout-r12: layout-r12-part layout-r12-top

layout-r12-part:
	$(r12_make) final-part abstract-part

layout-r12-top: layout-r12-part
	$(r12_make) final-top abstract-top

check-floorplan-r12:
	$(r12_make) check-floorplan

checks-r12-base:
	$(r12_make) checks

signoff-r12-base-part: layout-r12-part
	signoff run signoff/gharial_part_g145_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R12_BUILD)/signoff/gharial_part

signoff-r12-base-top: layout-r12-top
	signoff run signoff/gharial_mas_g145_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R12_BUILD)/signoff/gharial_mas

# the metal-only change on the base, its sign-off and the own checks on both
R12_ECO_PART := $(R12_BUILD)/gharial_part/eco1
R12_ECO_TOP := $(R12_BUILD)/gharial_mas/eco1
r12_eco_make = $(r12_make) PART_OUT=$(R12_ECO_PART) TOP_OUT=$(R12_ECO_TOP) CHECK_OUT=$(R12_BUILD)/checks_eco1 \
  XPROP_DESIGN=designs/gharial_mas_g145_eco1.json XPROP_BENCH=$(R12_BUILD)/src/tb/gharial_mas_xprop_tb.sv \
  -o $(R12_ECO_PART)/route.odb -o $(R12_ECO_TOP)/route.odb -o $(R12_ECO_PART)/pdn.odb -o $(R12_ECO_TOP)/pdn.odb

SPARE_KINDS := INVx2,NAND2xp5,NOR2xp33,AND2x2,OR2x2,AO21x1,OA21x2,AO22x1,XOR2xp5
SPARE_SHARE_PERCENT := 3
PART_SPARE_DISTANCE_UM := 18
TOP_SPARE_DISTANCE_UM := 27
check_spares = python3 flow/check_spares.py --def $(1)/final.def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) $(3)) \
  --max-share $(SPARE_SHARE_PERCENT) --max-distance $(2) --kinds $(SPARE_KINDS)

.PHONY: eco1-r12 signoff-r12-eco-part signoff-r12-eco-top check-spares-r12 checks-r12-eco equiv-r12 \
  signoff-r12 handoff-r12 ci-r12

eco1-r12: layout-r12-top
	$(r12_make) eco1-part
	$(r12_make) eco1-top eco1-synth

signoff-r12-eco-part: eco1-r12
	signoff run signoff/gharial_part_g145_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R12_BUILD)/signoff/gharial_part_eco1

signoff-r12-eco-top: eco1-r12
	signoff run signoff/gharial_mas_g145_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R12_BUILD)/signoff/gharial_mas_eco1

# spare count, area share and reach, on the base and after the change
check-spares-r12:
	@mkdir -p $(R12_BUILD)/checks
	@set -o pipefail; { for layout in $(R12_BUILD)/gharial_part $(R12_ECO_PART); do echo "$$layout"; \
	  $(call check_spares,$$layout,$(PART_SPARE_DISTANCE_UM),) || exit 1; done; \
	  for layout in $(R12_BUILD)/gharial_mas $(R12_ECO_TOP); do echo "$$layout"; \
	  $(call check_spares,$$layout,$(TOP_SPARE_DISTANCE_UM),$(R12_BUILD)/gharial_part/abstract/gharial_part.lef) || exit 1; \
	  done; } | tee $(R12_BUILD)/checks/spares.txt

checks-r12-eco: eco1-r12
	$(r12_eco_make) checks

# the changed layouts' netlists against the patched RTL, and its synthesis too
equiv-r12: eco1-r12
	$(r12_make) equiv-part EQUIV_NETLIST=$(R12_ECO_PART)/final.v EQUIV_DESIGN=designs/gharial_part_g145_eco1.json \
	  EQUIV_STAGES=$(R12_BUILD)/eco1_synth/gharial_part/stages EQUIV_OUT=$(R12_BUILD)/equiv_eco1
	$(r12_make) equiv-top EQUIV_NETLIST=$(R12_ECO_TOP)/final.v EQUIV_DESIGN=designs/gharial_mas_g145_eco1.json \
	  EQUIV_STAGES=$(R12_BUILD)/eco1_synth/gharial_mas/stages EQUIV_OUT=$(R12_BUILD)/equiv_eco1
	$(r12_make) equiv-part EQUIV_NETLIST=$(R12_BUILD)/eco1_synth/gharial_part/gharial_part.v \
	  EQUIV_DESIGN=designs/gharial_part_g145_eco1.json EQUIV_STAGES=$(R12_BUILD)/eco1_synth/gharial_part/stages \
	  EQUIV_OUT=$(R12_BUILD)/equiv_eco1_synth
	$(r12_make) equiv-top EQUIV_NETLIST=$(R12_BUILD)/eco1_synth/gharial_mas/gharial_mas.v \
	  EQUIV_DESIGN=designs/gharial_mas_g145_eco1.json EQUIV_STAGES=$(R12_BUILD)/eco1_synth/gharial_mas/stages \
	  EQUIV_OUT=$(R12_BUILD)/equiv_eco1_synth

# the base and its sign-off, the change and its sign-off, then the own checks on
# both; each step runs even when another fails
r12_steps := signoff-r12-base-part signoff-r12-base-top checks-r12-base signoff-r12-eco-part signoff-r12-eco-top \
  checks-r12-eco check-spares-r12 equiv-r12

signoff-r12:
	@failed=""; \
	for target in $(r12_steps); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-r12:$$failed"; exit 1; fi; echo "PASS signoff-r12"

# hand-off folders of the changed layouts under build/r12/handoff/r12
handoff-r12: eco1-r12
	$(r12_eco_make) HANDOFF_LEVELS=r12 HANDOFF_MODES="g145_func g145_shift" \
	  HANDOFF_SIGNOFF_PART=$(R12_BUILD)/signoff/gharial_part_eco1/report.json \
	  HANDOFF_SIGNOFF_TOP=$(R12_BUILD)/signoff/gharial_mas_eco1/report.json \
	  $(foreach level,gharial_part gharial_mas,$(R12_BUILD)/handoff/r12/$(level)/manifest.txt)

# the patched copy, the lock and design checks of the four configurations, and the
# patched unit benches; release 1.2's layouts predate the frame-alignment mend, so
# CI leaves this out
r12_configs := gharial_part_g145_spares gharial_mas_g145_spares gharial_part_g145_eco1 gharial_mas_g145_eco1

ci-r12:
	$(r12_make) eco1-src
	@failed=""; \
	for config in $(r12_configs); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --only lock,design --out $(R12_BUILD)/signoff/ci_$$config \
	    || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL ci-r12:$$failed"; exit 1; fi
	$(r12_make) unit-r12

# release 1.3, the low-power build
# Built from the released RTL at 1.35 GHz to the stepping-B rules, by the same
# layout scripts into a folder of its own, with synthesis inferring clock gates
# and the build's settings read over each level's own. Outlines, pins, macro
# placement, the power grid and the scan chains' ports stay as 1.0's.
LP_BUILD := $(BUILD)/lp
LP_GATE_CELL ?= ICGx1_ASAP7_75t_R
LP_GATE_BITS ?= 4:16
LP_GATE_SCOPE ?= free
lp_synth_options = -clock_gate $(LP_GATE_CELL) -gate_bits $(LP_GATE_BITS) -gate_scope $(LP_GATE_SCOPE)
lp_make = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) \
  PART_SDC=constraints/gharial_part.b0_func.sdc TOP_SDC=constraints/gharial_mas.b0_func.sdc \
  PART_GRADE_SETTINGS=flow/gharial_part/lp.tcl TOP_GRADE_SETTINGS=flow/gharial_mas/lp.tcl \
  PART_SYNTH_OPTIONS="$(lp_synth_options)" TOP_SYNTH_OPTIONS="$(lp_synth_options)" \
  CHECK_MODE_PREFIX=b0_ LEF_OUTLINE_OPTIONS="--overlap-layer OVERLAP"

.PHONY: layout-lp layout-lp-part layout-lp-top check-floorplan-lp checks-lp signoff-lp-part signoff-lp-top

layout-lp: layout-lp-part layout-lp-top

layout-lp-part:
	$(lp_make) final-part abstract-part

layout-lp-top: layout-lp-part
	$(lp_make) final-top abstract-top

check-floorplan-lp:
	$(lp_make) check-floorplan

checks-lp:
	$(lp_make) checks

signoff-lp-part: layout-lp-part
	signoff run signoff/gharial_part_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(LP_BUILD)/signoff/gharial_part

signoff-lp-top: layout-lp-top
	signoff run signoff/gharial_mas_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(LP_BUILD)/signoff/gharial_mas

# The top's LEF also gives the L's footprint on a layer of type OVERLAP. A chip's
# placer reads it: a block of the notch's size must stand in the notch without an
# overlap, and over the L with one.
LP_NOTCH_CHECK := $(LP_BUILD)/checks/notch

.PHONY: check-notch-lp
check-notch-lp: layout-lp-top
	@mkdir -p $(LP_NOTCH_CHECK)
	@set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) TOP_LEF=$(LP_BUILD)/gharial_mas/abstract/gharial_mas.lef \
	  TOP_DEF=$(LP_BUILD)/gharial_mas/final.def CHECK_DIR=$(LP_NOTCH_CHECK) \
	  $(PNR) -threads 2 -exit $(FLOW_DIR)/check_notch.tcl 2>&1 | tee $(LP_NOTCH_CHECK)/check_notch.log

# spare count, area share and reach
check-spares-lp:
	@mkdir -p $(LP_BUILD)/checks
	@set -o pipefail; { echo "$(LP_BUILD)/gharial_part"; \
	  $(call check_spares,$(LP_BUILD)/gharial_part,$(PART_SPARE_DISTANCE_UM),) || exit 1; \
	  echo "$(LP_BUILD)/gharial_mas"; \
	  $(call check_spares,$(LP_BUILD)/gharial_mas,$(TOP_SPARE_DISTANCE_UM),$(LP_BUILD)/gharial_part/abstract/gharial_part.lef) \
	  || exit 1; } | tee $(LP_BUILD)/checks/spares.txt

# both levels to GDS and their sign-off, then the own checks; each step runs even
# when another fails
lp_steps := signoff-lp-part signoff-lp-top checks-lp check-spares-lp check-notch-lp

.PHONY: signoff-lp handoff-lp ci-lp check-spares-lp
signoff-lp:
	@failed=""; \
	for target in $(lp_steps); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-lp:$$failed"; exit 1; fi; echo "PASS signoff-lp"

# hand-off folders of both levels under build/lp/handoff/lp
handoff-lp:
	$(lp_make) HANDOFF_LEVELS=lp HANDOFF_MODES="b0_func b0_shift" \
	  HANDOFF_SIGNOFF_PART=$(LP_BUILD)/signoff/gharial_part/report.json \
	  HANDOFF_SIGNOFF_TOP=$(LP_BUILD)/signoff/gharial_mas/report.json handoff-levels

# CI: the lock and design checks of both configurations
ci: ci-lp
ci-lp:
	@failed=""; \
	for config in gharial_part_lp gharial_mas_lp; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --only lock,design --out $(LP_BUILD)/signoff/ci_$$config \
	    || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL ci-lp:$$failed"; exit 1; fi

# power by group and unit at the workload, from the sign-off command's per-instance
# tables: stepping B's released layouts before, this build after, and the change.
# Each level's sign-off run must have ended first; a missing table fails.
LP_POWER := $(LP_BUILD)/power
B0_SIGNOFF_PART ?= $(BUILD)/signoff/gharial_part_b0
B0_SIGNOFF_TOP ?= $(BUILD)/signoff/gharial_mas_b0
power_table = python3 flow/power_breakdown.py --level $(1) --run $(2) --instances $(3)/power/instances.tsv \
  --activity $(3)/activity/activity.tcl --netlist $(4) --report $(3)/report.json --macro-mw 2.5 \
  --out $(LP_POWER)/$(5).rst --json $(LP_POWER)/$(5).json --gates $(LP_POWER)/$(5)_gates.tsv

.PHONY: power-lp
power-lp:
	@mkdir -p $(LP_POWER)
	$(call power_table,part,b0,$(B0_SIGNOFF_PART),$(PART_B0)/final.v,part_b0)
	$(call power_table,top,b0,$(B0_SIGNOFF_TOP),$(TOP_B0)/final.v,top_b0) --partition-report $(B0_SIGNOFF_PART)/report.json
	$(call power_table,part,lp,$(LP_BUILD)/signoff/gharial_part,$(LP_BUILD)/gharial_part/final.v,part_lp)
	$(call power_table,top,lp,$(LP_BUILD)/signoff/gharial_mas,$(LP_BUILD)/gharial_mas/final.v,top_lp) \
	  --partition-report $(LP_BUILD)/signoff/gharial_part/report.json
	python3 flow/power_breakdown.py --compare $(LP_POWER)/part_b0.json $(LP_POWER)/part_lp.json --out $(LP_POWER)/part_change.rst
	python3 flow/power_breakdown.py --compare $(LP_POWER)/top_b0.json $(LP_POWER)/top_lp.json --out $(LP_POWER)/top_change.rst

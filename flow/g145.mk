# speed grade 1.45 GHz
# The grade is built by the same layout scripts into a folder of its own, with
# its constraints and with its settings read over each level's own. Outlines,
# pins, macro placement, the power grid and the scan chains' ports stay as 1.0's.
G145_BUILD := $(BUILD)/g145
g145_make = $(MAKE) --no-print-directory BUILD=$(G145_BUILD) \
  PART_SDC=constraints/gharial_part.g145_func.sdc TOP_SDC=constraints/gharial_mas.g145_func.sdc \
  PART_GRADE_SETTINGS=flow/gharial_part/g145.tcl TOP_GRADE_SETTINGS=flow/gharial_mas/g145.tcl \
  CHECK_MODE_PREFIX=g145_

.PHONY: layout-g145 layout-g145-part layout-g145-top signoff-g145 signoff-g145-part signoff-g145-top \
  checks-g145 check-floorplan-g145 handoff-g145

layout-g145: layout-g145-part layout-g145-top

layout-g145-part:
	$(g145_make) final-part abstract-part

layout-g145-top: layout-g145-part
	$(g145_make) final-top abstract-top

check-floorplan-g145:
	$(g145_make) check-floorplan

checks-g145:
	$(g145_make) checks

signoff-g145-part: layout-g145-part
	signoff run signoff/gharial_part_g145.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(G145_BUILD)/signoff/gharial_part

signoff-g145-top: layout-g145-top
	signoff run signoff/gharial_mas_g145.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(G145_BUILD)/signoff/gharial_mas

# hand-off folders of both levels under build/g145/handoff/g145
handoff-g145:
	$(g145_make) HANDOFF_LEVELS=g145 HANDOFF_MODES="g145_func g145_shift" \
	  HANDOFF_SIGNOFF_PART=$(G145_BUILD)/signoff/gharial_part/report.json \
	  HANDOFF_SIGNOFF_TOP=$(G145_BUILD)/signoff/gharial_mas/report.json handoff-levels

# both levels and the own checks, each step run even when another fails
signoff-g145:
	@failed=""; \
	for target in signoff-g145-part signoff-g145-top checks-g145; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff-g145:$$failed"; exit 1; fi; echo "PASS signoff-g145"

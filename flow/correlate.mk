# correlation of the flow's timing with sign-off's
# Each level and stepping is timed by the router as its repairs see it (on the
# extracted routes, and on global-route and placement estimates) and read by
# the open timer on sign-off's own parasitics and constraints. Neither CI nor
# make signoff runs this, and nothing here rebuilds a layout: a missing input fails.
CORRELATE_DIR ?= $(BUILD)/correlation
STA_TOOL ?= openroad
CORRELATE_PART_A ?= $(BUILD)/signoff/gharial_part
CORRELATE_TOP_A ?= $(BUILD)/signoff/gharial_mas
CORRELATE_PART_B ?= $(BUILD)/signoff/gharial_part_b0
CORRELATE_TOP_B ?= $(BUILD)/signoff/gharial_mas_b0

# $(call correlate,CASE,ENVIRONMENT,DATABASE,SIGNOFF_RUN)
define correlate
	@mkdir -p $(CORRELATE_DIR)
	@for input in $(3) $(4)/layout/final.odb $(4)/parasitics/SS.spef $(4)/timing/func/SS/sta.tsv \
	    $(4)/timing/func/FF/sta.tsv; do \
	  [ -e $$input ] || { echo "correlate $(1): no $$input"; exit 1; }; \
	done
	@for run in routed:ss routed:ff global:ss global:ff placement:ss; do \
	  view=$${run%:*}; corner=$${run#*:}; dump=$(CORRELATE_DIR)/$(1)_$${view}_$${corner}.tsv; \
	  echo "correlate $(1): router, $$view, $$corner"; \
	  $(2) START_DB=$(3) CORNER=$$corner CORRELATE_VIEW=$$view CORRELATE_OUT=$$dump \
	    $(PNR) -exit $(FLOW_DIR)/correlate.tcl > $$dump.log 2>&1 || { tail -20 $$dump.log; exit 1; }; \
	done
	@echo "correlate $(1): sign-off, SS"
	@$(2) CORNER=SS SIGNOFF_DIR=$(4) CORRELATE_VIEW=signoff CORRELATE_OUT=$(CORRELATE_DIR)/$(1)_signoff_ss.tsv \
	  $(STA_TOOL) -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/correlate.tcl \
	  > $(CORRELATE_DIR)/$(1)_signoff_ss.log 2>&1 || { tail -20 $(CORRELATE_DIR)/$(1)_signoff_ss.log; exit 1; }
	@$(PYTHON_EXE) $(FLOW_DIR)/correlate.py --case $(1) --dumps $(CORRELATE_DIR) --signoff $(4) \
	  --out $(CORRELATE_DIR)/$(1).txt > /dev/null
	@echo "correlate $(1) -> $(CORRELATE_DIR)/$(1).txt"
endef

.PHONY: correlate correlate-part-a correlate-top-a correlate-part-b correlate-top-b
correlate: correlate-part-a correlate-top-a correlate-part-b correlate-top-b

correlate-part-a:
	$(call correlate,part_a,$(part_env),$(PART_OUT)/final.odb,$(CORRELATE_PART_A))

correlate-top-a:
	$(call correlate,top_a,$(top_env),$(TOP_OUT)/final.odb,$(CORRELATE_TOP_A))

correlate-part-b:
	$(call correlate,part_b,$(eco_part_env),$(PART_B0)/final.odb,$(CORRELATE_PART_B))

correlate-top-b:
	$(call correlate,top_b,$(eco_top_env),$(TOP_B0)/final.odb,$(CORRELATE_TOP_B))

# equivalence of each level's last layout netlist to its RTL
# The routed netlist is taken where it is at least as new as the placed one.
# Only a proof (exit 0) passes: no answer within the budget (exit 2) fails too.

EQUIV_OUT ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_MEM_GB ?= 12
EQUIV_WALL_S ?= 1800

.PHONY: equiv equiv-part equiv-top

equiv: equiv-part equiv-top

equiv-part: LEVEL = gharial_part
equiv-part: BOXES =
equiv-top: LEVEL = gharial_mas
equiv-top: BOXES = gharial_part

# EQUIV_NETLIST=FILE proves another netlist of the level, one target at a time;
# EQUIV_DESIGN and EQUIV_STAGES name another design file and its synthesis
equiv-part equiv-top:
	@python3 tools/equiv_job.py --level $(LEVEL) --layout $(BUILD)/$(LEVEL) \
	  --stages $(or $(EQUIV_STAGES),$(BUILD)/$(LEVEL)/synth/stages) $(if $(EQUIV_DESIGN),--design $(EQUIV_DESIGN)) \
	  --work $(EQUIV_OUT)/$(LEVEL) --platform $(PLATFORM_DIR) $(addprefix --box ,$(BOXES)) --synth "$(SYNTH)" \
	  --threads $(EQUIV_THREADS) --mem-gb $(EQUIV_MEM_GB) --wall-s $(EQUIV_WALL_S) \
	  $(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST))
	@cd $$(realpath $(EQUIV_OUT)/$(LEVEL)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -m 1 'Verdict:' run.log | sed 's/^.*Verdict: /$(LEVEL): /' | cut -c 1-400; \
	  if [ $$status -ne 0 ]; then tail -n 12 run.log; echo "$(LEVEL): equivalence failed (exit $$status), see $$PWD"; fi; \
	  exit $$status; }

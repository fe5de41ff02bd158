# commands of the installed tools, one place for all of them

SIM ?= poppy sim
SIM_FLAGS ?= --threads 1
VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# synthesis of one level: $(call synthesize,TOP,OUT_DIR,SDC,OPTIONS,FILES)
# OPTIONS are the script's own: -param NAME=VALUE, -box MODULE, -lib LIBERTY
SYNTH_THREADS ?= 4
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 || \
  { tail -30 $(2)/synth.log; exit 1; }; grep -h 'FLOW-040' $(2)/synth.log

# one bench run: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
SIM_SEED ?= 1
simulate = $(SIM) $(SIM_FLAGS) -f $(1) $(SIM_CELLS) --top $(2) --seed $(SIM_SEED) $(3) > $(4) 2>&1

# the scan shift simulation's command, with the script's {files} and {top}
SCAN_SIM ?= $(SIM) $(SIM_FLAGS) -f {files} --top {top}

# settings of the router's timer for the project's own timing checks
TIMER_SETTINGS ?= tools/timer.tcl

# the router's own commands and options, which the layout scripts reach through procedures
LAYOUT_HOOKS ?= tools/layout.tcl

# commands of the installed tools, one place for all of them

SIM ?= poppy sim
SIM_FLAGS ?= --threads 1
VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

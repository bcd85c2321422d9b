# Team tools

# Commands
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Threads of one run; other jobs share the machine
THREADS ?= 4

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version)

# Place and route, which takes OpenROAD scripts
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG_OPTION := -log
PNR_SETTINGS := tools/pnr_settings.tcl
PNR_VERSION = $(shell $(PNR) -version)

# Equivalence check of a netlist against the RTL
EQUIV_JOB := tools/equiv_job.sh
EQUIV_BUDGET_S ?= 1200
EQUIV_RUN = $(EQUIV) --config

# Simulation: the command and the options that the project's scripts compose
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_FILES_OPTION := -f
SIM_TOP_OPTION := --top
SIM_DEFINE_OPTION := -D
SIM_GATE_OPTIONS := -nospecify
SIM_TIMESCALE_OPTIONS := --timescale 1ns/1ps

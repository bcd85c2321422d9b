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

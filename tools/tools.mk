THREADS ?= 4

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# synthesis takes its design from SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC and
# SYNTH_NETLIST in the environment
SYNTH = SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl
PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
SIM = $(SIM_EXE) sim
# a simulation on THREADS threads, its model built on as many
SIM_PARALLEL = $(SIM) --threads $(THREADS) --build-threads $(THREADS)
VERILATE = $(SIM_EXE) verilate
EQUIV = $(EQUIV_EXE) --config

# equivalence: equiv.py writes the reference and the job file, and reads the
# checker's report after the run
EQUIV_JOB = SYNTH_EXE=$(SYNTH_EXE) $(PYTHON) tools/equiv.py job --threads $(THREADS)
EQUIV_VERDICT = $(PYTHON) tools/equiv.py verdict

# Tool commands of the PRS engine flow

# Synthesis
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)

# Place and route, which takes OpenROAD's commands
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)

# Pictures of the layout, and with highlighted nets, which need the GUI's selection
VIEW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
VIEW_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit

# Equivalence
REFERENCE = gatesyn ref
EQUIV = eqcheck --config

# Routing stages, on more threads
PNR_ROUTE = laypnr -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# Simulator for the project's own four-state runs of the testbench
BENCH_SIM = poppy sim --timescale 1ns/1ps

# The same simulator for the unit benches, on one thread, which runs these small designs faster than several
UNIT_SIM = $(BENCH_SIM) --threads 1 --build-threads 1

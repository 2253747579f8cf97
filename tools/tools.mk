# SIMULATOR
SIM         ?= poppy
SIM_THREADS ?= 4
SIM_FLAGS   ?= --threads $(SIM_THREADS) --timescale 1ns/1ps

# Netlists run with the cell models' timing off.
SIM_NETLIST_FLAGS ?= -nospecify

# simulate: file list, top, plusargs
simulate = $(SIM) sim $(SIM_FLAGS) -f $(1) --top $(2) $(3)

# simulate_lint: file list, top
simulate_lint = $(SIM) sim $(SIM_FLAGS) --lint-only -f $(1) --top $(2)

# SYNTHESIS
SYNTH         ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_SCRIPT  := tools/synth.tcl

# synthesize: output folder, RTL list, SDC, parameters as NAME=VALUE
synthesize = mkdir -p $(1) && SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# synthesis_summary: log; the cell count and the clock estimate
synthesis_summary = grep -h -E '\[FLOW-04[0-2]\]' $(1)

# ROUTER
PNR         ?= laypnr
PNR_THREADS ?= 8
PNR_FLAGS   ?= -no_init -no_splash -exit -threads $(PNR_THREADS)

# route_run: script, log file
route_run = $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# EQUIVALENCE
EQ          ?= eqcheck
EQ_THREADS  ?= 4
EQ_WALL_S   ?= 1800
EQ_SCRIPT   := tools/eqcheck.sh

# equivalence: job folder, netlist, RTL list
equivalence = EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) SYNTH=$(SYNTH) EQ=$(EQ) bash $(EQ_SCRIPT) $(1) $(2) $(3)

SYNTH := gatesyn
SYNTH_THREADS := 4
PNR_EXE := /usr/local/bin/laypnr
# estimates of the router, read by each level's layer values
export PNR_ESTIMATES_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/estimates.tcl
# length bounds of the router on nets that a level's flow lists
export PNR_NET_LENGTH_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/net_length.tcl
# the router's own log line for a global route that ends over its derated capacity, which the
# flow check counts; OpenROAD's congestion report header (GRT-0096) stays in the check
export PNR_OVERFLOW_MESSAGE := GRT-9010
SIM := poppy
SIM_THREADS := 4
EQUIV := eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis of one level
# $(1) top, $(2) RTL files with the package first, $(3) SDC, $(4) black boxes, $(5) output folder, $(6) derived kit
synthesize = mkdir -p $(5) && \
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_OUT=$(5) \
	KIT_DIR=$(6) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(abspath $(TOOLS_DIR))/synth.tcl > $(5)/synth.log 2>&1 \
	|| { tail -n 20 $(5)/synth.log; exit 1; }; \
	grep -E '^Warning|\[FLOW-04[0-2]\]' $(5)/synth.log || true

# simulation of a testbench, compiled and run in one call
# $(1) file list, $(2) testbench top, $(3) seed
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS)

# equivalence job, run in its own folder with the inputs one folder below
# eqcheck refuses --threads beside --config, so the job file must hold threads: 4 and budget_wall_s.
# $(1) folder, $(2) job file inside it
check-equivalence = cd $(1) && $(EQUIV) --config $(2)

# Simulation of a testbench from a start state: x in four states, or ones, zeros or random:N.
# RTL runs the module $(4) in two states, which fills every register and memory word. A netlist
# runs in four states with every cell's register started so, and the bench fills the macros' words.
# $(1) file list, $(2) testbench top, $(3) start state, $(4) module, $(5) plusargs, $(6) rtl or cells
sim-start-value = $(patsubst zeros,0,$(patsubst ones,1,$(1)))
simulate-start = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_START_THREADS) -nospecify \
	$(if $(filter x,$(3)),,$(if $(filter rtl,$(6)),--two-state=$(call sim-start-value,$(3)) --two-state-module $(4),\
	-initreg $(call sim-start-value,$(3)))) $(5)
SIM_START_THREADS := 2

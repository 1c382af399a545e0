# Tool commands and options, included by the Makefile

THREADS ?= 8

# synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route
ROUTER ?= laypnr
ROUTER_RUN = $(ROUTER) -threads $(THREADS) -no_init -no_splash -exit
# The placer's seed is pinned so that runs repeat.
export GLOBAL_PLACEMENT_ARGS := -random_seed 1
# For the levels whose settings ask for it, the hold repair aims at its
# margin and pads no end that meets it, and estimates from the global route
# on foretell extraction by the platform's rules (README.rst).
export HOLD_REPAIR_TO_MARGIN_ARGS := -hold_missed_only
export ESTIMATES_BY_RULES := tools/estimates_by_rules.tcl

# equivalence of a placed netlist with the RTL
EQUIV ?= eqcheck
EQUIV_RUN = THREADS=$(THREADS) SYNTH="$(SYNTH)" ROUTER_RUN="$(ROUTER_RUN)" EQUIV="$(EQUIV)" tools/equiv.sh

# simulation
SIMULATOR ?= poppy
export SIMULATOR
SIM_RUN = tools/sim_run.sh

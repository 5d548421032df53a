# Tool commands of the flow. The Makefile and the flow scripts use only these variables.

THREADS ?= 6

# Synthesis: gatesyn runs tools/synth.tcl, which reads its inputs from the environment
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route: laypnr runs one stage script of flow/ and exits
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# Settings and commands that only laypnr takes, sourced by the stage scripts
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Layout session that reads OpenROAD's own commands only, for pictures
LAYOUT_VIEW = openroad -no_splash -threads $(THREADS) -exit

# Equivalence: the reference is written by gatesyn, the proof is made by eqcheck
EQUIVALENCE_REFERENCE = gatesyn ref --threads $(THREADS)
EQUIVALENCE = eqcheck --config

# Simulation: Poppy in four states
SIMULATOR = poppy sim

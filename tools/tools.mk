THREADS ?= 8

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_splash
SIM = poppy sim --threads $(THREADS)
# activity record of a simulation: file, scope, start in ps
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)
EQUIV = tools/equiv.sh

TOOLS = gatesyn laypnr poppy eqcheck
# a define for the simulator
SIM_DEFINE = -D $(1)

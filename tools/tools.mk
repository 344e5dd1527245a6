THREADS ?= 8

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_splash
SIM = poppy sim --threads $(THREADS)
EQUIV = tools/equiv.sh

TOOLS = gatesyn laypnr poppy eqcheck

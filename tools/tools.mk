SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy sim --seed 1
SIM4 ?= poppy sim --top gldpc_tb --threads 1 --build-threads 2
export SIM SIM4
SIM4_CHECKS ?= poppy sim --threads 1 --build-threads 2
SIM4_NETLIST ?= -nospecify
export SIM4_CHECKS SIM4_NETLIST
include tools/equiv.mk

# Tools of the flow: synthesis by gatesyn, placement and routing by laypnr

SYNTH_THREADS := 8
PNR_THREADS   := 8

SYNTH     := gatesyn
SYNTH_RUN := $(SYNTH) tools/synth.tcl

PNR     := laypnr
PNR_RUN := $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit

SYNTH_SCRIPTS := tools/synth.tcl tools/flow.mk
PNR_SCRIPTS   := tools/flow.mk

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
SIM      := poppy
simulate ?= $(SIM) sim -f $(1) --top $(2) --seed $(3)

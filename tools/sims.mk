# Simulator calls of the scan and four-state tests

SIM_THREADS ?= 4

# Four-state run from an unknown start, cell timing off, with any defines given as NAME=VALUE:
# $(call simulate,TOP,FILE_LIST,INCLUDE_DIR,LOG[,DEFINES])
simulate = poppy sim -f $(2) -I $(3) $(addprefix -D ,$(5)) --top $(1) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) 2>&1 | tee $(4)

# simulation of the project's own checks
# $(call simulate,TOP,FILES,PLUSARGS) compiles and runs at once, in four
# states. Cell models run without their specify blocks, so a netlist starts
# from X and has no delays.
SIM_THREADS ?= 4
simulate = $(POPPY) sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps --top $(1) $(2) $(3)

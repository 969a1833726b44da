# Commands of the own scan and X checks in scripts/dft.mk, which includes this file.

YOSYS ?= yosys
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

# Four threads: the checks run beside layout and signoff jobs.
DFT_THREADS ?= 4

# netlist of a layout stage; the stage script follows
DFT_NETLIST_CMD = $(LAYPNR) -exit -no_init -threads $(DFT_THREADS)

# four-state X check of tb/xcheck_tb.sv; the file list follows. The kit cell models and
# rut_pkg carry no timescale, so one is set for all.
XCHECK_SEED ?= 1
XCHECK_SIM_CMD = $(POPPY) sim --threads $(DFT_THREADS) --timescale 1ns/1ps --top xcheck_tb --seed $(XCHECK_SEED) -f

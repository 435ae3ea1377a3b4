# ORFS synthesis of wga_top, with the twelve tiles as hardened macros
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = wga_top
export DESIGN_NICKNAME = wga_top

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/wga_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/wga_top*.sv)) \
	$(TOP_ROOT)/rtl/wga_result_mem.sv $(TOP_ROOT)/rtl/wga_history_mem.sv $(TOP_ROOT)/rtl/wga_clock_gate.sv
export SDC_FILE ?= $(TOP_ROOT)/flow/constraints/wga_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Slow corner, three Vt flavours with LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# Tile abstract and the two SRAM macros, as black boxes with their own pins
export TILE_LEF ?= $(TOP_ROOT)/build/wga_tile/wga_tile.lef
export TILE_LIB ?= $(TOP_ROOT)/build/wga_tile/wga_tile.lib
export ADDITIONAL_LEFS = $(TILE_LEF) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_LIB) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

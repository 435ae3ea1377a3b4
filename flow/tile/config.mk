# ORFS synthesis settings for wga_tile
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = wga_tile
export PLATFORM = asap7

# The package is a make variable so that a LANES = 16 copy can stand in
TILE_PACKAGE ?= $(PROJECT_DIR)/rtl/wga_pkg.sv
export VERILOG_FILES = $(TILE_PACKAGE) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/wga_tile*.sv)) \
                       $(PROJECT_DIR)/rtl/wga_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/wga_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock FAx1/HAxp5 adder map and the synth pass's own ABC run give slow
# arithmetic at this size, so both are left out and ORFS's ABC run maps alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES = 4

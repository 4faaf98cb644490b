# Tile synthesis settings

export DESIGN_NAME = dwln_tile
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# Sources
include $(PROJECT_DIR)/flow/tile/sources.mk
TILE_RTL ?= $(foreach module,$(TILE_MODULES),$(PROJECT_DIR)/rtl/$(module).v)
export VERILOG_FILES = $(TILE_RTL) $(PROJECT_DIR)/flow/common/synth/dwln_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/dwln_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Library and corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

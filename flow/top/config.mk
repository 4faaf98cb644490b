# Top synthesis settings

export DESIGN_NAME = dwln_top
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# Sources, with the synthesis views of the clock gate and the synchronizer
include $(PROJECT_DIR)/flow/top/sources.mk
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_DIR)/rtl/$(module).v) \
    $(foreach view,$(TOP_VIEWS),$(PROJECT_DIR)/$(view))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/dwln_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# The tile and the SRAMs are black boxes, read from their Liberty
TILE_VIEWS ?= build/tile/views
export ADDITIONAL_LEFS = $(PROJECT_DIR)/$(TILE_VIEWS)/dwln_tile.lef \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/$(TILE_VIEWS)/dwln_tile_ss.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Library and corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

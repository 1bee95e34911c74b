# ORFS configuration of the top. flow/pcu_top.mk passes PLATFORM_DIR, WORK_HOME,
# TOP_RTL, TOP_SLICE_LEF, TOP_SLICE_LIB_SLOW, TOP_SLICE_LIB_FAST, TOP_SLICE_GDS, DONT_USE_CELLS
# and NUM_CORES on make's command line.

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(TOP_ROOT)/flow/common

export DESIGN_NAME = pcu_top
export DESIGN_NICKNAME = pcu_top
export PLATFORM = asap7

# Design

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/pcu_top.sdc
export PCU_SDC_FILE = $(SDC_FILE)
export SIGNOFF_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The slice is a hard macro, read from its abstract
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB_SLOW)
export SYNTH_BLACKBOXES = pcu_slice

# Synthesis

# The first Vt gives the flops, ties and clock buffers. Synthesis maps at the
# slow corner. Module boundaries are kept, so that the placement regions can
# find every cell of a unit by its name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing corners

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_FAST)

# Stage settings

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk

# Reports

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

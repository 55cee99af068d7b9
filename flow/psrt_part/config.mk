# =============================================================================
# config.mk : synthesis settings of the partition
# =============================================================================

PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = psrt_part
export DESIGN_NICKNAME = psrt_part
export PLATFORM        = asap7

export VERILOG_FILES   = $(sort $(wildcard $(PART_ROOT)/rtl/part/*.sv))
export SDC_FILE        = $(PART_ROOT)/constraints/psrt_part_func.sdc

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

# The stock full-adder map is slow at this clock, and ABC maps the adders
# better from gates
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# Register arrays become flops before synthesis, so that every word keeps
# its RTL name (end_q[31]) and is not folded into a wide memory word
export SYNTH_CANONICALIZE_TCL  = $(PART_ROOT)/flow/psrt_part/synth_arrays.tcl

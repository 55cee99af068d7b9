# ============================================================================
# config.mk : ORFS synthesis settings of the merge top
# ============================================================================

TOP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = psrt_top
export DESIGN_NICKNAME = psrt_top
export PLATFORM        = asap7

export VERILOG_FILES      = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TOP_ROOT)/constraints/psrt_top_func.sdc

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# psrt_part is read only from its abstract, so synthesis keeps it as a black box
TOP_PART_LEF      ?= $(TOP_ROOT)/build/psrt_part/psrt_part.lef
TOP_PART_LIB_SLOW ?= $(TOP_ROOT)/build/psrt_part/psrt_part_SS.lib

export ADDITIONAL_LEFS = $(TOP_PART_LEF)
export ADDITIONAL_LIBS = $(TOP_PART_LIB_SLOW)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ABC maps for the window loop, which leaves the top 515 ps of the period
# (win_ at 350 ps, pop_ by 900 ps, 35 ps uncertainty)
export ABC_CLOCK_PERIOD_IN_PS = 515

# Each partition's share of the window loop is its own module, kept apart so
# that ABC maps it for delay and does not trade it for area against longer
# paths
export SYNTH_KEEP_MODULES = $(foreach part,0 1 2 3 4 5 6 7,psrt_pop_slice$$psrt_top.gen_pop[$(part)].u_pop_slice) \
                            psrt_room_merge$$psrt_top.u_room_merge
export NUM_CORES     ?= 4

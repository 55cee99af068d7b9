# =============================================================================
# Makefile : builds, flows and checks of the primitive sorter
# =============================================================================

FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad

.PHONY: model
model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Partition flow
# -----------------------------------------------------------------------------

PART_THREADS := 6
PART_BUILD   := build/psrt_part
PART_SCRIPTS := flow/psrt_part
PART_SYNTH   := $(PART_BUILD)/results/asap7/psrt_part/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PART_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(PART_SCRIPTS)/config.mk \
             WORK_HOME=$(CURDIR)/$(PART_BUILD) \
             NUM_CORES=$(PART_THREADS) \
             DONT_USE_CELLS="$(PART_DONT_USE)"

# The width stays near 100 um to keep the window pins close to the splice.
# The floorplan stage sizes the height from the synthesized cell area at 54%,
# until PART_HEIGHT freezes it.
PART_WIDTH  := 99.792
PART_HEIGHT :=

PART_RTL := $(wildcard rtl/part/*.sv)
PART_SDC := constraints/psrt_part_func.sdc constraints/psrt_part_shift.sdc

# Each stage reads the database of the stage before it
PART_STAGE = PART_BUILD=$(PART_BUILD) \
             PART_WIDTH=$(PART_WIDTH) PART_HEIGHT=$(PART_HEIGHT) \
             PART_DONT_USE="$(PART_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
             $(OPENROAD) -exit -no_init -threads $(PART_THREADS) \
             -log $(PART_BUILD)/logs/$(or $(2),$(1)).log $(PART_SCRIPTS)/$(1).tcl

.PHONY: synth-part floorplan-part place-part dplace-part abstract-part image-part groute-part check-part

synth-part: $(PART_BUILD)/synth.v

$(PART_SYNTH)/1_synth.odb: $(PART_RTL) $(PART_SDC) $(PART_SCRIPTS)/config.mk
	$(PART_ORFS) synth

# The later stages work on a flat netlist, because the resizer cannot buffer
# nets inside the modules that a hierarchical netlist leaves in the database
PART_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

$(PART_BUILD)/synth.v: $(PART_SYNTH)/1_synth.odb
	yosys -q -p "$(foreach lib,$(PART_CELL_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(PART_SYNTH)/1_2_yosys.v; hierarchy -top psrt_part; setattr -mod -unset keep_hierarchy; flatten; \
	  write_verilog -noattr $@"

$(PART_BUILD)/logs:
	mkdir -p $@

$(PART_BUILD)/2_1_floorplan.odb: $(PART_BUILD)/synth.v $(PART_SCRIPTS)/floorplan.tcl | $(PART_BUILD)/logs
	$(call PART_STAGE,floorplan)

$(PART_BUILD)/2_2_macros.odb: $(PART_BUILD)/2_1_floorplan.odb $(PART_SCRIPTS)/macros.tcl
	$(call PART_STAGE,macros)

$(PART_BUILD)/2_3_pins.odb: $(PART_BUILD)/2_2_macros.odb $(PART_SCRIPTS)/pins.tcl
	$(call PART_STAGE,pins)

$(PART_BUILD)/2_4_grid.odb: $(PART_BUILD)/2_3_pins.odb $(PART_SCRIPTS)/grid.tcl
	$(call PART_STAGE,grid)

$(PART_BUILD)/2_5_scan.odb: $(PART_BUILD)/2_4_grid.odb $(PART_SCRIPTS)/scan.tcl
	$(call PART_STAGE,scan)

$(PART_BUILD)/3_1_gplace.odb: $(PART_BUILD)/2_5_scan.odb $(PART_SCRIPTS)/gplace.tcl
	$(call PART_STAGE,gplace)

$(PART_BUILD)/3_2_dplace.odb: $(PART_BUILD)/3_1_gplace.odb $(PART_SCRIPTS)/dplace.tcl
	$(call PART_STAGE,dplace)

$(PART_BUILD)/3_3_groute.odb: $(PART_BUILD)/3_2_dplace.odb $(PART_SCRIPTS)/groute.tcl
	$(call PART_STAGE,groute)

# Abstract for the top: LEF from the placed partition, Liberty by corner
PART_LEF  := $(PART_BUILD)/psrt_part.lef
PART_LIBS := $(PART_BUILD)/psrt_part_SS.lib $(PART_BUILD)/psrt_part_TT.lib $(PART_BUILD)/psrt_part_FF.lib

$(PART_BUILD)/psrt_part_%.lib: $(PART_BUILD)/3_2_dplace.odb $(PART_SCRIPTS)/abstract.tcl $(PART_SDC)
	PART_CORNER=$* $(call PART_STAGE,abstract,abstract_$*)

$(PART_LEF): $(PART_BUILD)/psrt_part_SS.lib

runs/psrt_part_placed.png: $(PART_BUILD)/3_2_dplace.odb $(PART_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen PART_BUILD=$(PART_BUILD) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -exit -no_init -log $(PART_BUILD)/logs/image.log $(PART_SCRIPTS)/image.tcl

floorplan-part: $(PART_BUILD)/2_5_scan.odb
place-part:     $(PART_BUILD)/3_1_gplace.odb
dplace-part:    $(PART_BUILD)/3_2_dplace.odb
abstract-part:  $(PART_LEF) $(PART_LIBS)
image-part:     runs/psrt_part_placed.png
groute-part:    $(PART_BUILD)/3_3_groute.odb

# Floorplan, pin, macro, layer and chain targets on the placed partition
check-part: $(PART_BUILD)/3_1_gplace.odb
	CHECK_DB=$(PART_BUILD)/3_1_gplace.odb CHECK_START=$(PART_BUILD)/2_1_floorplan.odb \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Top flow
# -----------------------------------------------------------------------------

TOP_THREADS  := 4
TOP_BUILD    := build/psrt_top
TOP_SCRIPTS  := flow/psrt_top
TOP_SYNTH    := $(TOP_BUILD)/orfs/results/asap7/psrt_top/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_RTL      := $(wildcard rtl/top/*.sv)
TOP_SDC      := constraints/psrt_top_func.sdc constraints/psrt_top_shift.sdc

# Partition abstract, slow corner
TOP_PART_LEF      ?= $(PART_LEF)
TOP_PART_LIB_SLOW ?= $(PART_BUILD)/psrt_part_SS.lib

TOP_ORFS := $(MAKE) -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/$(TOP_SCRIPTS)/config.mk \
            WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
            NUM_CORES=$(TOP_THREADS) \
            DONT_USE_CELLS="$(TOP_DONT_USE)" \
            TOP_PART_LEF=$(abspath $(TOP_PART_LEF)) \
            TOP_PART_LIB_SLOW=$(abspath $(TOP_PART_LIB_SLOW))

# Each stage reads the database of the stage before it
TOP_STAGE = TOP_BUILD=$(TOP_BUILD) TOP_PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) \
            TOP_SDC=constraints/psrt_top_func.sdc FLOW_HOME=$(FLOW_HOME) \
            $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) \
            -log $(TOP_BUILD)/logs/$(1).log $(TOP_SCRIPTS)/$(1).tcl

.PHONY: synth-top floorplan-top pins-top pdn-top scan-top place-top image-top early-top

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SCRIPTS)/config.mk $(TOP_PART_LEF) $(TOP_PART_LIB_SLOW)
	$(TOP_ORFS) synth
	cp $(TOP_SYNTH)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_SYNTH)/1_2_yosys.v $@

$(TOP_BUILD)/logs:
	mkdir -p $@

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SCRIPTS)/load.tcl $(TOP_SCRIPTS)/floorplan.tcl | $(TOP_BUILD)/logs
	$(call TOP_STAGE,floorplan)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS)/pins.tcl
	$(call TOP_STAGE,pins)

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/3_pins.odb $(TOP_SCRIPTS)/pdn.tcl
	$(call TOP_STAGE,pdn)

$(TOP_BUILD)/5_scan.odb: $(TOP_BUILD)/4_pdn.odb $(TOP_SCRIPTS)/scan.tcl
	$(call TOP_STAGE,scan)

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/5_scan.odb $(TOP_SCRIPTS)/place.tcl
	$(call TOP_STAGE,place)

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pins-top:      $(TOP_BUILD)/3_pins.odb
pdn-top:       $(TOP_BUILD)/4_pdn.odb
scan-top:      $(TOP_BUILD)/5_scan.odb
place-top:     $(TOP_BUILD)/6_place.odb

image-top: runs/psrt_top_placed.png

runs/psrt_top_placed.png: $(TOP_BUILD)/6_place.odb $(TOP_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_IMAGE=$@ $(call TOP_STAGE,image)

early-top: $(TOP_BUILD)/6_place.odb
	signoff run signoff/psrt_top.toml --early $(TOP_BUILD)/placed.odb

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT := build/signoff

# The function checks run beside the flow steps, so .ci/run starts them first
CI_PARALLEL := ci-function
CI_STEPS    := xcheck ci-place-part ci-check-part ci-early-part ci-synth-top ci-early-top

.PHONY: xcheck ci-steps ci-parallel ci-function ci-place-part ci-check-part ci-early-part ci-synth-top ci-early-top

# Four-state reset simulation (Icarus)
xcheck:
	scripts/xcheck.sh

ci-parallel:
	@echo $(CI_PARALLEL)

ci-steps:
	@echo $(CI_STEPS)

ci-function:
	signoff run signoff/psrt_part.toml --only lock,design,bench --out $(CI_OUT)/ci_part_function
	signoff run signoff/psrt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci_top_function

ci-place-part: place-part

ci-check-part: check-part

ci-early-part: $(PART_BUILD)/3_1_gplace.odb
	signoff run signoff/psrt_part.toml --early $(PART_BUILD)/3_1_gplace.odb --out $(CI_OUT)/ci_part_early

ci-synth-top: synth-top

ci-early-top: $(TOP_BUILD)/synth.v $(PART_LIBS)
	signoff run signoff/psrt_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/ci_top_early

# -----------------------------------------------------------------------------
# Every result so far, from a clean checkout
# -----------------------------------------------------------------------------

.PHONY: all
all: dplace-part abstract-part check-part image-part place-top image-top xcheck

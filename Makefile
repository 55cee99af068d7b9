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

# A router's result depends on the thread count: run P15 was built on 10
# (its detailed route on 14, below)
PART_THREADS := 10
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
# The floorplan stage sizes the height from the synthesized cell area at 54%
# unless PART_HEIGHT is given. It is frozen at the height of run P12E, so
# that the abstract and the top floorplan stay as they are when the
# partition netlist changes.
PART_WIDTH  := 99.792
PART_HEIGHT := 96.12

PART_RTL := $(wildcard rtl/part/*.sv)
PART_SDC := constraints/psrt_part_func.sdc constraints/psrt_part_shift.sdc

# Each stage reads the database of the stage before it
PART_STAGE = PART_BUILD=$(PART_BUILD) PART_THREADS=$(PART_THREADS) \
             PART_WIDTH=$(PART_WIDTH) PART_HEIGHT=$(PART_HEIGHT) \
             PART_DONT_USE="$(PART_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
             $(OPENROAD) -exit -no_init -threads $(PART_THREADS) \
             -log $(PART_BUILD)/logs/$(or $(2),$(1)).log $(PART_SCRIPTS)/$(1).tcl

.PHONY: synth-part floorplan-part place-part dplace-part abstract-part image-part groute-part check-part

synth-part: $(PART_BUILD)/synth.v

$(PART_SYNTH)/1_synth.odb: $(PART_RTL) $(PART_SDC) $(PART_SCRIPTS)/config.mk $(PART_SCRIPTS)/synth_arrays.tcl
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

# Every stage reads the libraries and databases through load.tcl, and the
# placement stages repair by the SDC
PART_LOAD := $(PART_SCRIPTS)/load.tcl $(PART_SDC)

$(PART_BUILD)/2_1_floorplan.odb: $(PART_BUILD)/synth.v $(PART_SCRIPTS)/floorplan.tcl $(PART_LOAD) | $(PART_BUILD)/logs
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

$(PART_BUILD)/4_1_cts.odb: $(PART_BUILD)/3_2_dplace.odb $(PART_SCRIPTS)/cts.tcl
	$(call PART_STAGE,cts)

$(PART_BUILD)/5_1_groute.odb: $(PART_BUILD)/4_1_cts.odb $(PART_SCRIPTS)/groute.tcl
	$(call PART_STAGE,groute)

# The detailed route of run P15 ran on 14 threads, the other stages on 10
PART_DROUTE_THREADS := 14
$(PART_BUILD)/5_2_droute.odb: private PART_THREADS = $(PART_DROUTE_THREADS)
$(PART_BUILD)/5_2_droute.odb: $(PART_BUILD)/5_1_groute.odb $(PART_SCRIPTS)/droute.tcl
	$(call PART_STAGE,droute)

# Final database, DEF for the stream and the netlist of the hand-off
PART_NETLIST := $(PART_BUILD)/psrt_part.v

# Parasitics of the routed wires, in a session of their own
$(PART_BUILD)/5_2_droute.spef: $(PART_BUILD)/5_2_droute.odb $(PART_SCRIPTS)/extract.tcl
	$(call PART_STAGE,extract)

# Setup repair by threshold-voltage swaps, which leave the wires as they are
$(PART_BUILD)/5_3_eco.odb: $(PART_BUILD)/5_2_droute.odb $(PART_BUILD)/5_2_droute.spef $(PART_SCRIPTS)/eco.tcl
	$(call PART_STAGE,eco)

$(PART_BUILD)/final.odb $(PART_BUILD)/final.def $(PART_NETLIST) &: $(PART_BUILD)/5_3_eco.odb $(PART_SCRIPTS)/final.tcl
	$(call PART_STAGE,final)

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

# KLayout finds the LEFs from the DEF's folder, so the technology file
# names them relative to the build folder
PART_KIT  := $(FLOW_HOME)/platforms/asap7
PART_LEFS := $(PART_KIT)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PART_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PART_KIT)/lef/fakeregfile_128x64.lef
PART_GDS_CELLS := $(foreach vt,R L SL,$(PART_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_BUILD)/objects/klayout.lyt: $(PART_KIT)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) --reference-dir $(PART_BUILD)

# The register file has no layout in the kit. Its cell stays empty in the
# stream, as GDS_ALLOW_EMPTY does in the stock flow, and every other cell
# must be found.
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.def $(PART_BUILD)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz \
	  -rd design_name=psrt_part -rd in_def=$(PART_BUILD)/final.def \
	  -rd in_files="$(PART_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(PART_BUILD)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(PART_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# One session a corner: LEF, Liberty and SPEF from the routed partition
PART_LEF   := $(PART_BUILD)/psrt_part.lef
PART_LIBS  := $(PART_BUILD)/psrt_part_SS.lib $(PART_BUILD)/psrt_part_TT.lib $(PART_BUILD)/psrt_part_FF.lib
PART_SPEFS := $(PART_LIBS:.lib=.spef)
PART_SDCS  := $(addprefix $(PART_BUILD)/,$(notdir $(PART_SDC)))

$(PART_BUILD)/psrt_part_%.lib $(PART_BUILD)/psrt_part_%.spef: $(PART_BUILD)/final.odb $(PART_SCRIPTS)/abstract.tcl $(PART_LOAD)
	PART_CORNER=$* $(call PART_STAGE,abstract,abstract_$*)

$(PART_LEF): $(PART_BUILD)/psrt_part_SS.lib

# Views of the placed partition, one session a corner, for the top's
# synthesis and early checks before the partition is routed
PART_EARLY_LEF  := $(PART_BUILD)/early/psrt_part.lef
PART_EARLY_LIBS := $(foreach corner,SS TT FF,$(PART_BUILD)/early/psrt_part_$(corner).lib)

$(PART_BUILD)/early/psrt_part_%.lib: $(PART_BUILD)/3_2_dplace.odb $(PART_SCRIPTS)/early_views.tcl $(PART_LOAD)
	PART_CORNER=$* $(call PART_STAGE,early_views,early_views_$*)

$(PART_EARLY_LEF): $(PART_BUILD)/early/psrt_part_SS.lib

$(PART_BUILD)/%.sdc: constraints/%.sdc
	cp $< $@

runs/psrt_part_placed.png: $(PART_BUILD)/3_2_dplace.odb $(PART_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen PART_BUILD=$(PART_BUILD) FLOW_HOME=$(FLOW_HOME) PART_IMAGE=placed \
	$(OPENROAD) -exit -no_init -log $(PART_BUILD)/logs/image.log $(PART_SCRIPTS)/image.tcl

runs/psrt_part_routed.png: $(PART_BUILD)/final.odb $(PART_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen PART_BUILD=$(PART_BUILD) FLOW_HOME=$(FLOW_HOME) PART_IMAGE=routed \
	$(OPENROAD) -exit -no_init -log $(PART_BUILD)/logs/image_routed.log $(PART_SCRIPTS)/image.tcl

.PHONY: cts-part route-part eco-part final-part gds-part handoff-part image-routed-part signoff-part

floorplan-part: $(PART_BUILD)/2_5_scan.odb
place-part:     $(PART_BUILD)/3_1_gplace.odb
dplace-part:    $(PART_BUILD)/3_2_dplace.odb
cts-part:       $(PART_BUILD)/4_1_cts.odb
groute-part:    $(PART_BUILD)/5_1_groute.odb
route-part:     $(PART_BUILD)/5_2_droute.odb
eco-part:       $(PART_BUILD)/5_3_eco.odb
final-part:     $(PART_BUILD)/final.odb
gds-part:       $(PART_BUILD)/final.gds
abstract-part:  $(PART_LEF) $(PART_LIBS)
handoff-part:   $(PART_NETLIST) $(PART_SPEFS) $(PART_SDCS) $(PART_BUILD)/final.gds $(PART_LEF) $(PART_LIBS)
image-part:     runs/psrt_part_placed.png
image-routed-part: runs/psrt_part_routed.png

signoff-part: $(PART_BUILD)/final.gds $(PART_BUILD)/synth.v
	signoff run signoff/psrt_part.toml --out build/signoff/psrt_part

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

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/5_scan.odb $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/rc.tcl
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

# Clock tree, routing and hand-off views of the top
TOP_PART_LIB_FAST    ?= $(PART_BUILD)/psrt_part_FF.lib
TOP_PART_LIB_TYPICAL ?= $(PART_BUILD)/psrt_part_TT.lib
TOP_PART_GDS         ?= $(PART_BUILD)/final.gds
TOP_PART_LIBS        := $(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST)

TOP_ROUTE_STAGE = TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) TOP_PART_LEF=$(TOP_PART_LEF) \
                  TOP_PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) TOP_PART_LIB_FAST=$(TOP_PART_LIB_FAST) \
                  TOP_PART_LIB_TYPICAL=$(TOP_PART_LIB_TYPICAL) \
                  TOP_SDC=constraints/psrt_top_func.sdc FLOW_HOME=$(FLOW_HOME) \
                  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) \
                  -log $(TOP_BUILD)/logs/$(or $(2),$(1)).log $(TOP_SCRIPTS)/$(1).tcl

.PHONY: cts-top groute-top droute-top repair-top eco-top fix-top lift-top chain-top final-top grid-top gds-top views-top image-routed-top handoff-top

# Every later stage loads the corners and constraints through corners.tcl
TOP_ROUTE_LOAD := $(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/rc.tcl $(TOP_SDC) $(TOP_PART_LIBS)

$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/6_place.odb $(TOP_SCRIPTS)/cts.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	$(call TOP_ROUTE_STAGE,cts)

$(TOP_BUILD)/8_groute.odb: $(TOP_BUILD)/7_cts.odb $(TOP_SCRIPTS)/groute.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	$(call TOP_ROUTE_STAGE,groute)

# The first detailed route took over three hours on 4 threads (run T25)
TOP_DROUTE_THREADS := 8
$(TOP_BUILD)/9_droute.odb: private TOP_THREADS = $(TOP_DROUTE_THREADS)
$(TOP_BUILD)/9_droute.odb: $(TOP_BUILD)/8_groute.odb $(TOP_SCRIPTS)/droute.tcl $(TOP_ROUTE_LOAD)
	$(call TOP_ROUTE_STAGE,droute)

$(TOP_BUILD)/9_droute.spef: $(TOP_BUILD)/9_droute.odb $(TOP_SCRIPTS)/extract.tcl $(TOP_ROUTE_LOAD)
	TOP_EXTRACT=9_droute $(call TOP_ROUTE_STAGE,extract,extract_9_droute)

# Setup and hold repair on extracted wires, then a new detailed route of
# the whole top, on the first route's thread count
TOP_REPAIR_THREADS := 8
$(TOP_BUILD)/9_1_repair.odb: private TOP_THREADS = $(TOP_REPAIR_THREADS)
$(TOP_BUILD)/9_1_repair.odb: $(TOP_BUILD)/9_droute.odb $(TOP_BUILD)/9_droute.spef $(TOP_SCRIPTS)/repair.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	$(call TOP_ROUTE_STAGE,repair)

$(TOP_BUILD)/9_1_repair.spef: $(TOP_BUILD)/9_1_repair.odb $(TOP_SCRIPTS)/extract.tcl $(TOP_ROUTE_LOAD)
	TOP_EXTRACT=9_1_repair $(call TOP_ROUTE_STAGE,extract,extract_9_1_repair)

# Setup repair by flavor swaps only, which needs no new route
$(TOP_BUILD)/9_2_eco.odb: $(TOP_BUILD)/9_1_repair.odb $(TOP_BUILD)/9_1_repair.spef $(TOP_SCRIPTS)/eco.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	$(call TOP_ROUTE_STAGE,eco)

# Window loop repair: repeaters on long nets that the views pass by less
# than the gap to flat timing, setup and hold repair, and a new detailed
# route of the whole top along its guides. A second round on the first
# round's extracted wires lost 14.8 ps in its new route (run T21), so the
# stage runs once.
TOP_FIX_THREADS := 10
$(TOP_BUILD)/9_3_fix.odb: private TOP_THREADS = $(TOP_FIX_THREADS)
$(TOP_BUILD)/9_3_fix.odb: $(TOP_BUILD)/9_2_eco.odb $(TOP_BUILD)/9_1_repair.spef $(TOP_SCRIPTS)/fix.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	$(call TOP_ROUTE_STAGE,fix)

# Window loop nets that the global router left on M2 and M3 are routed
# again on M4 to M7, on the loop repair's extracted wires; no cell changes
$(TOP_BUILD)/9_3_fix.spef: $(TOP_BUILD)/9_3_fix.odb $(TOP_SCRIPTS)/extract.tcl $(TOP_ROUTE_LOAD)
	TOP_EXTRACT=9_3_fix $(call TOP_ROUTE_STAGE,extract,extract_9_3_fix)

TOP_LIFT_THREADS := 6
$(TOP_BUILD)/9_4_lift.odb: private TOP_THREADS = $(TOP_LIFT_THREADS)
$(TOP_BUILD)/9_4_lift.odb: $(TOP_BUILD)/9_3_fix.odb $(TOP_BUILD)/9_3_fix.spef $(TOP_SCRIPTS)/lift.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	LIFT_INPUT=9_3_fix LIFT_OUTPUT=9_4_lift $(call TOP_ROUTE_STAGE,lift)

# Buffer chains of the window loop, which the placement stage's 40 um wire
# limit built for the average wire, are rebuilt for the upper layers that
# the layer stage gave their nets; only the chains' cells and nets change
$(TOP_BUILD)/9_4_lift.spef: $(TOP_BUILD)/9_4_lift.odb $(TOP_SCRIPTS)/extract.tcl $(TOP_ROUTE_LOAD)
	TOP_EXTRACT=9_4_lift $(call TOP_ROUTE_STAGE,extract,extract_9_4_lift)

TOP_CHAIN_THREADS := 6
$(TOP_BUILD)/9_5_chain.odb: private TOP_THREADS = $(TOP_CHAIN_THREADS)
$(TOP_BUILD)/9_5_chain.odb: $(TOP_BUILD)/9_4_lift.odb $(TOP_BUILD)/9_4_lift.spef $(TOP_SCRIPTS)/chain.tcl $(TOP_SCRIPTS)/edit.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	CHAIN_INPUT=9_4_lift CHAIN_OUTPUT=9_5_chain $(call TOP_ROUTE_STAGE,chain)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/9_5_chain.odb $(TOP_SCRIPTS)/final.tcl $(TOP_ROUTE_LOAD) $(TOP_PART_LEF)
	$(call TOP_ROUTE_STAGE,final)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# Strap band of the top grid at the middles of the partitions' pin straps,
# where the drop analysis feeds each partition's current (plan, section 12)
$(TOP_BUILD)/10_grid.odb $(TOP_BUILD)/10_grid.def &: $(TOP_BUILD)/final.odb $(TOP_SCRIPTS)/grid_eco.tcl
	TOP_BUILD=$(TOP_BUILD) $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(TOP_BUILD)/logs/grid_eco.log $(TOP_SCRIPTS)/grid_eco.tcl

# GDS: the top's DEF with the kit's cells and the partition layout. KLayout
# finds the LEFs relative to the DEF's folder.
TOP_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_KIT_GDS  := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE   ?= python3

$(TOP_BUILD)/klayout.lyt: $(TOP_PART_LEF) | $(TOP_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TOP_KIT_LEFS) $(TOP_PART_LEF) --reference-dir $(TOP_BUILD)

# The kit ships no layout for fakeregfile_128x64, so its cell inside the
# partitions stays empty, as the platform's GDS_ALLOW_EMPTY allows for its
# fakeram macros. Any other empty cell stops the merge.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/10_grid.def $(TOP_BUILD)/klayout.lyt $(TOP_PART_GDS) $(TOP_KIT_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_128x64$$' klayout -zz \
	  -rd design_name=psrt_top -rd in_def=$(TOP_BUILD)/10_grid.def \
	  -rd in_files="$(TOP_KIT_GDS) $(TOP_PART_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# Timing of the final top in each mode at the slow and fast corners, and
# the SDC of each mode as resolved on the final tree
TOP_MODES   := func shift
TOP_TIMING  := $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(TOP_BUILD)/reports/final_$(mode)_$(corner)_setup.rpt))

$(TOP_BUILD)/reports/final_%_setup.rpt: $(TOP_BUILD)/final.spef $(TOP_SCRIPTS)/views.tcl $(TOP_ROUTE_LOAD)
	TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*)) $(call TOP_ROUTE_STAGE,views,views_$*)

$(TOP_BUILD)/final_%.sdc: $(TOP_BUILD)/reports/final_%_SS_setup.rpt
	test -f $@

image-routed-top: runs/psrt_top_routed.png

runs/psrt_top_routed.png: $(TOP_BUILD)/final.odb $(TOP_SCRIPTS)/image_routed.tcl
	QT_QPA_PLATFORM=offscreen TOP_IMAGE=$@ $(call TOP_ROUTE_STAGE,image_routed)

cts-top:    $(TOP_BUILD)/7_cts.odb
groute-top: $(TOP_BUILD)/8_groute.odb
droute-top: $(TOP_BUILD)/9_droute.odb
repair-top: $(TOP_BUILD)/9_1_repair.odb
eco-top:    $(TOP_BUILD)/9_2_eco.odb
fix-top:    $(TOP_BUILD)/9_3_fix.odb
lift-top:   $(TOP_BUILD)/9_4_lift.odb
chain-top:  $(TOP_BUILD)/9_5_chain.odb
final-top:  $(TOP_BUILD)/final.odb
grid-top:   $(TOP_BUILD)/10_grid.odb
gds-top:    $(TOP_BUILD)/final.gds
views-top:  $(TOP_TIMING) $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/final_$(mode).sdc)

# Hand-off of the top: GDS, netlist, parasitics, SDC by mode
handoff-top: gds-top views-top $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------

STA := sta

# Final views of both levels. ASAP7 has one set of extraction rules, so the
# top's corners share one SPEF.
OWN_PART_DB      ?= $(PART_BUILD)/final.odb
OWN_TOP_DB       ?= $(TOP_BUILD)/10_grid.odb
OWN_PART_NETLIST ?= $(PART_BUILD)/psrt_part.v
OWN_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
OWN_PART_SPEF_SS ?= $(PART_BUILD)/psrt_part_SS.spef
OWN_PART_SPEF_FF ?= $(PART_BUILD)/psrt_part_FF.spef
OWN_TOP_SPEF_SS  ?= $(TOP_BUILD)/final.spef
OWN_TOP_SPEF_FF  ?= $(OWN_TOP_SPEF_SS)

OWN_TOP_SDC_DIR  ?= $(TOP_BUILD)/reports

FLAT_OUT  := build/checks/flat
FLAT_RUNS := func-SS shift-SS func-FF shift-FF

.PHONY: check-own check-formal check-scan check-flat check-slvt check-ir check-windows check-skip-latency $(addprefix check-flat-,$(FLAT_RUNS))

check-own: check-formal check-scan check-flat check-slvt check-ir xcheck check-windows check-skip-latency

# The slot's RETIRE timing form against that of f6bfaf9, and the top's
# independence of select_b while the splice slot has no following batch
check-formal:
	tests/formal/run.sh -o build/checks/formal

# Every top testbench run with the window checks bound to the eight partitions
check-windows:
	scripts/bench_sweep.sh -o build/checks/windows -s 1-1

# The latency run with records behind 8 to 255 empty batches, which the
# frozen RTL misses from 36 on. It is kept out of the sign-off bench, so
# that the bench still scores coverage and mutants.
check-skip-latency:
	scripts/bench_sweep.sh -o build/checks/skip_latency -s 1-1 +test=skip_latency

# Shift through all 18 chains on the final netlists (Verilator)
check-scan:
	SCAN_TOP_NETLIST=$(OWN_TOP_NETLIST) SCAN_PART_NETLIST=$(OWN_PART_NETLIST) scripts/check_scan.sh

# Flat timing, one session for each mode and corner. A session on the placed
# views took 12 GB, so make -j2 runs two side by side.
check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%:
	@mkdir -p $(FLAT_OUT)
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_PART_NETLIST=$(OWN_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(OWN_TOP_SPEF_$(word 2,$(subst -, ,$*))) \
	  FLAT_PART_SPEF=$(OWN_PART_SPEF_$(word 2,$(subst -, ,$*))) \
	  FLAT_TOP_SDC=$(OWN_TOP_SDC_DIR)/final_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).sdc \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/check_flat.tcl > $(FLAT_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  grep "^FLAT\|^insertion\|^skew\|^setup\|^hold" $(FLAT_OUT)/$*.log; \
	  echo "report: $(FLAT_OUT)/$*.log"; \
	  [ $$status -eq 0 ] && grep -q "^FLAT PASS" $(FLAT_OUT)/$*.log

# Static drop of the top grid with each partition's current on the feed
# points of its own analysis. Sign-off's analysis hands a partition's whole
# current to the centre of each of its pin straps. The figures come from
# the sign-off runs of both levels.
IR_PART_OUT ?= build/signoff/psrt_part
IR_TOP_OUT  ?= build/signoff/psrt_top

check-ir:
	@mkdir -p build/checks/ir
	TOP_IR_DB=$(OWN_TOP_DB) TOP_IR_OUT=build/checks/ir \
	  TOP_IR_PART_MW=$$(python3 -c "import json; print(json.load(open('$(IR_PART_OUT)/report.json'))['figures']['power_mw'])") \
	  TOP_IR_POWER_FILE=$(IR_TOP_OUT)/power/instances.tsv TOP_IR_PART_FEEDS=$(IR_PART_OUT)/ir \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/check_top_ir.tcl

# SLVT share over the top and eight partitions
check-slvt:
	SLVT_TOP_DB=$(OWN_TOP_DB) SLVT_PART_DB=$(OWN_PART_DB) $(OPENROAD) -exit -no_init scripts/check_slvt.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT := build/signoff

# The function checks run beside the flow steps, so .ci/run starts them first
CI_PARALLEL := ci-function
CI_STEPS    := xcheck check-formal ci-place-part ci-check-part ci-early-part ci-synth-top ci-early-top

.PHONY: xcheck ci-steps ci-parallel ci-function ci-place-part ci-check-part ci-early-part ci-synth-top ci-early-top

# Four-state reset simulation (Icarus)
xcheck:
	scripts/xcheck.sh

ci-parallel:
	@echo $(CI_PARALLEL)

ci-steps:
	@echo $(CI_STEPS)

ci-function:
	signoff run signoff/psrt_part.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci_part_function
	signoff run signoff/psrt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/ci_top_function

ci-place-part: place-part

ci-check-part: check-part

ci-early-part: $(PART_BUILD)/3_1_gplace.odb
	signoff run signoff/psrt_part.toml --early $(PART_BUILD)/3_1_gplace.odb --out $(CI_OUT)/ci_part_early

# The top is synthesized and checked early against the placed partition's
# views, since CI does not route the partition
CI_TOP_VIEWS := TOP_PART_LEF=$(PART_EARLY_LEF) TOP_PART_LIB_SLOW=$(PART_BUILD)/early/psrt_part_SS.lib

ci-synth-top: $(PART_EARLY_LEF) $(PART_EARLY_LIBS)
	$(MAKE) synth-top $(CI_TOP_VIEWS)

ci-early-top: ci-synth-top
	signoff run signoff/psrt_top.toml --early $(TOP_BUILD)/synth.v -D part_views=$(PART_BUILD)/early \
	  --out $(CI_OUT)/ci_top_early

# -----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# -----------------------------------------------------------------------------

# Each level is built to GDS and judged by the signoff command, then the
# project's own checks run on the final databases. make -k goes on past a
# failed level so that every report is written.
.PHONY: signoff signoff-top handoff all

signoff-top: handoff-top $(TOP_BUILD)/synth.v
	signoff run signoff/psrt_top.toml --out build/signoff/psrt_top

handoff: handoff-part handoff-top

signoff:
	$(MAKE) -k signoff-part signoff-top signoff-eco check-part check-own check-eco check-flat-eco

all: signoff image-part image-routed-part image-top image-routed-top

# ECO revision of the top and hand-off of both revisions
include flow/psrt_top_eco/eco.mk

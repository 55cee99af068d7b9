# =============================================================================
# eco.mk : ECO revision of the top and hand-off of both revisions
# =============================================================================

# The ECO starts from the routed base top and its extracted wires
ECO_BUILD   := build/psrt_top_eco
ECO_SCRIPTS := flow/psrt_top_eco
ECO_START   ?= $(TOP_BUILD)/final.odb
ECO_SPEF    ?= $(TOP_BUILD)/final.spef
ECO_SDC     := constraints/psrt_top_eco_func.sdc constraints/psrt_top_eco_shift.sdc
ECO_LOAD    := $(ECO_SCRIPTS)/load.tcl $(TOP_SCRIPTS)/edit.tcl $(TOP_SCRIPTS)/corners.tcl $(ECO_SDC) $(TOP_PART_LIBS)

ECO_STAGE = TOP_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_SPEF) \
            TOP_THREADS=$(TOP_THREADS) TOP_PART_LEF=$(TOP_PART_LEF) \
            TOP_PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) TOP_PART_LIB_FAST=$(TOP_PART_LIB_FAST) \
            TOP_PART_LIB_TYPICAL=$(TOP_PART_LIB_TYPICAL) \
            TOP_SDC=constraints/psrt_top_eco_func.sdc FLOW_HOME=$(FLOW_HOME) \
            $(OPENROAD) -exit -no_init -threads $(or $(3),$(TOP_THREADS)) \
            -log $(ECO_BUILD)/logs/$(or $(2),$(1)).log $(ECO_SCRIPTS)/$(1).tcl

.PHONY: eco-top-rev eco-place eco-route eco-repair eco-final eco-views eco-abstract signoff-eco handoff-base handoff-eco

$(ECO_BUILD)/logs:
	mkdir -p $@

# The repair runs on one thread, because on four it once stopped without a
# message while it buffered the rp_ready net
$(ECO_BUILD)/1_place.odb: $(ECO_START) $(ECO_SPEF) $(ECO_SCRIPTS)/place.tcl $(ECO_SCRIPTS)/replay_pins.txt $(ECO_LOAD) | $(ECO_BUILD)/logs
	$(call ECO_STAGE,place,place,1)

$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/1_place.odb $(ECO_SCRIPTS)/route.tcl
	ECO_ROUTE_INPUT=1_place ECO_ROUTE_OUTPUT=2_route $(call ECO_STAGE,route)

# Replay repeaters and a second repair of the rp_ready cone, on the routed
# wires of the first route. The repair runs on one thread, as above.
$(ECO_BUILD)/2_route.spef: $(ECO_BUILD)/2_route.odb $(ECO_SCRIPTS)/extract.tcl
	$(call ECO_STAGE,extract)

$(ECO_BUILD)/3_repair.odb: $(ECO_BUILD)/2_route.odb $(ECO_BUILD)/2_route.spef $(ECO_SCRIPTS)/repair.tcl $(ECO_LOAD)
	$(call ECO_STAGE,repair,repair,1)

$(ECO_BUILD)/4_route.odb: $(ECO_BUILD)/3_repair.odb $(ECO_SCRIPTS)/route.tcl
	ECO_ROUTE_INPUT=3_repair ECO_ROUTE_OUTPUT=4_route $(call ECO_STAGE,route,route_repair)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/4_route.odb $(ECO_SCRIPTS)/final.tcl $(ECO_LOAD)
	$(call ECO_STAGE,final)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

# The base's strap band, on the ECO revision's final top. It keeps out of
# the replay corridor and cuts its straps around any top wire on M6.
$(ECO_BUILD)/10_grid.odb $(ECO_BUILD)/10_grid.def &: $(ECO_BUILD)/final.odb $(TOP_SCRIPTS)/grid_eco.tcl
	TOP_BUILD=$(ECO_BUILD) $(OPENROAD) -exit -no_init -threads 1 \
	  -log $(ECO_BUILD)/logs/grid_eco.log $(TOP_SCRIPTS)/grid_eco.tcl

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

$(ECO_BUILD)/klayout.lyt: $(TOP_PART_LEF) | $(ECO_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TOP_KIT_LEFS) $(TOP_PART_LEF) --reference-dir $(ECO_BUILD)

# The register file's cell stays empty, as in the base revision
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/10_grid.def $(ECO_BUILD)/klayout.lyt $(TOP_PART_GDS) $(TOP_KIT_GDS)
	GDS_ALLOW_EMPTY='fakeregfile_128x64$$' klayout -zz \
	  -rd design_name=psrt_top -rd in_def=$(ECO_BUILD)/10_grid.def \
	  -rd in_files="$(TOP_KIT_GDS) $(TOP_PART_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Timing and views
# -----------------------------------------------------------------------------

ECO_TIMING := $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(ECO_BUILD)/reports/final_$(mode)_$(corner)_setup.rpt))

$(ECO_BUILD)/reports/final_%_setup.rpt: $(ECO_BUILD)/final.spef $(ECO_SCRIPTS)/views.tcl $(ECO_LOAD)
	TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*)) $(call ECO_STAGE,views,views_$*,1)

$(ECO_BUILD)/final_%.sdc: $(ECO_BUILD)/reports/final_%_SS_setup.rpt
	test -f $@

# LEF and Liberty of the top, one session a corner, for either revision
TOP_CORNERS := SS TT FF

TOP_ABSTRACT = TOP_BUILD=$(1) TOP_SDC=$(2) TOP_CORNER=$(3) \
               TOP_PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) TOP_PART_LIB_FAST=$(TOP_PART_LIB_FAST) \
               TOP_PART_LIB_TYPICAL=$(TOP_PART_LIB_TYPICAL) FLOW_HOME=$(FLOW_HOME) \
               $(OPENROAD) -exit -no_init -threads 1 -log $(1)/logs/abstract_$(3).log $(ECO_SCRIPTS)/abstract.tcl

$(TOP_BUILD)/psrt_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ECO_SCRIPTS)/abstract.tcl | $(TOP_BUILD)/logs
	$(call TOP_ABSTRACT,$(TOP_BUILD),constraints/psrt_top_func.sdc,$*)

$(ECO_BUILD)/psrt_top_%.lib: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_SCRIPTS)/abstract.tcl | $(ECO_BUILD)/logs
	$(call TOP_ABSTRACT,$(ECO_BUILD),constraints/psrt_top_eco_func.sdc,$*)

$(TOP_BUILD)/psrt_top.lef: $(TOP_BUILD)/psrt_top_SS.lib
$(ECO_BUILD)/psrt_top.lef: $(ECO_BUILD)/psrt_top_SS.lib

eco-place:    $(ECO_BUILD)/1_place.odb
eco-route:    $(ECO_BUILD)/2_route.odb
eco-repair:   $(ECO_BUILD)/4_route.odb
eco-final:    $(ECO_BUILD)/final.odb
eco-views:    $(ECO_TIMING) $(foreach mode,$(TOP_MODES),$(ECO_BUILD)/final_$(mode).sdc)
eco-abstract: $(ECO_BUILD)/psrt_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO_BUILD)/psrt_top_$(corner).lib)

eco-top-rev: eco-final eco-views eco-abstract $(ECO_BUILD)/final.gds

# -----------------------------------------------------------------------------
# Sign-off and own checks of the ECO revision
# -----------------------------------------------------------------------------

signoff-eco: eco-top-rev $(TOP_BUILD)/synth.v
	signoff run signoff/psrt_top_eco.toml --out build/signoff/psrt_top_eco

.PHONY: check-eco
check-eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def
	ECO_BASE_DB=$(ECO_START) ECO_DB=$(ECO_BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_eco_clock.tcl
	ECO_BASE_DB=$(ECO_START) ECO_DB=$(ECO_BUILD)/final.odb ECO_PART_BASE_DB=$(PART_BUILD)/final.odb \
	  ECO_PART_DB=$(PART_BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_eco_cells.tcl
	python3 scripts/check_eco_pins.py --def $(ECO_BUILD)/final.def --order $(ECO_SCRIPTS)/replay_pins.txt --lef $(TOP_PART_LEF)
	python3 scripts/check_eco_partition.py --base-def $(TOP_BUILD)/final.def --eco-def $(ECO_BUILD)/final.def \
	  --handoff $(HANDOFF)/base $(HANDOFF)/eco

# -----------------------------------------------------------------------------
# Hand-off of both revisions
# -----------------------------------------------------------------------------

# One folder a revision, with the views of both levels. ASAP7 has one set
# of extraction rules, so the SPEF of each corner is the same file. Files
# are linked where the file system allows it.
HANDOFF      := build/handoff
HANDOFF_PART := $(PART_BUILD)/final.gds $(PART_LEF) $(PART_LIBS) $(PART_NETLIST) $(PART_SPEFS) $(PART_SDCS)

define handoff_revision
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	ln -f $(2)/final.gds $(HANDOFF)/$(1)/psrt_top.gds 2>/dev/null || cp $(2)/final.gds $(HANDOFF)/$(1)/psrt_top.gds
	ln -f $(2)/final.v $(HANDOFF)/$(1)/psrt_top.v 2>/dev/null || cp $(2)/final.v $(HANDOFF)/$(1)/psrt_top.v
	cp $(2)/psrt_top.lef $(HANDOFF)/$(1)/psrt_top.lef
	for corner in $(TOP_CORNERS); do \
	  cp $(2)/psrt_top_$$corner.lib $(HANDOFF)/$(1)/psrt_top_$$corner.lib; \
	  ln -f $(2)/final.spef $(HANDOFF)/$(1)/psrt_top_$$corner.spef 2>/dev/null || \
	    cp $(2)/final.spef $(HANDOFF)/$(1)/psrt_top_$$corner.spef; \
	done
	for mode in $(TOP_MODES); do cp $(2)/final_$$mode.sdc $(HANDOFF)/$(1)/psrt_top_$$mode.sdc; done
	ln -f $(PART_BUILD)/final.gds $(HANDOFF)/$(1)/psrt_part.gds 2>/dev/null || cp $(PART_BUILD)/final.gds $(HANDOFF)/$(1)/psrt_part.gds
	for file in $(filter-out $(PART_BUILD)/final.gds,$(HANDOFF_PART)); do \
	  ln -f $$file $(HANDOFF)/$(1)/$$(basename $$file) 2>/dev/null || cp $$file $(HANDOFF)/$(1)/; \
	done
endef

TOP_HANDOFF = $(1)/final.gds $(1)/final.v $(1)/final.spef $(1)/psrt_top.lef \
              $(foreach corner,$(TOP_CORNERS),$(1)/psrt_top_$(corner).lib) \
              $(foreach mode,$(TOP_MODES),$(1)/final_$(mode).sdc)

handoff-base: $(call TOP_HANDOFF,$(TOP_BUILD)) $(HANDOFF_PART) views-top
	$(call handoff_revision,base,$(TOP_BUILD))

handoff-eco: $(call TOP_HANDOFF,$(ECO_BUILD)) $(HANDOFF_PART) eco-views
	$(call handoff_revision,eco,$(ECO_BUILD))

handoff: handoff-base handoff-eco

# Flat timing of the ECO revision, with the same partition netlist and
# parasitics as the base
.PHONY: check-flat-eco
check-flat-eco:
	$(MAKE) -k check-flat OWN_TOP_NETLIST=$(ECO_BUILD)/final.v OWN_TOP_SPEF_SS=$(ECO_BUILD)/final.spef \
	  OWN_TOP_SDC_DIR=$(ECO_BUILD)/reports FLAT_OUT=build/checks/flat_eco


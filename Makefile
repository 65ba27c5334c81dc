SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD   ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# GRADES
# One RTL in two speed grades: GRADE empty is the 1.0 GHz grade, GRADE=1g2
# the 1.2 GHz grade. Each grade has its own constraints, build folders,
# sign-off configurations and hand-off, and both share the floorplan, pins
# and grid. Modules, cells and views are named mxe_part and mxe_top in both.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
PART := $(BUILD)/mxe_part$(GRADE_SUFFIX)
TOP  := $(BUILD)/mxe_top$(GRADE_SUFFIX)

include tools/flow.mk
include flow/platform.mk
include tools/sim.mk

# INPUT RECORDS
# A stage reruns only when the content of its inputs or settings changes: its
# record is rewritten only when the hashes differ, so dates alone never count.
define record_inputs
@mkdir -p $(@D)
@{ sha256sum $(1) ; echo '$(2)' ; } > $@.new
@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "inputs changed: $@" ; fi
endef

.PHONY: FORCE
FORCE:

# SOURCES
RTL_DIR         ?= rtl
CONSTRAINTS_DIR ?= constraints
design_files    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_FILES       ?= $(if $(wildcard designs/mxe_part.json),$(call design_files,mxe_part),$(sort $(wildcard $(RTL_DIR)/*.sv)))
TOP_RTL_FILES   ?= $(if $(wildcard designs/mxe_top.json),$(call design_files,mxe_top),$(sort $(wildcard $(RTL_DIR)/*.sv)))
PART_SDC        ?= $(CONSTRAINTS_DIR)/mxe_part$(GRADE_SUFFIX)_flow.sdc
PART_VIEWS_SDC  ?= $(CONSTRAINTS_DIR)/mxe_part$(GRADE_SUFFIX)_views.sdc
TOP_SDC         ?= $(CONSTRAINTS_DIR)/mxe_top$(GRADE_SUFFIX)_flow.sdc
# Each mode's file sources the level's common constraints.
PART_SDC_FILES   = $(PART_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_part.sdc)
PART_LAYOUT_SDC  ?= $(CONSTRAINTS_DIR)/mxe_part$(GRADE_SUFFIX)_layout.sdc
PART_LAYOUT_SDC_FILES = $(PART_LAYOUT_SDC) $(PART_SDC_FILES)
TOP_SDC_FILES    = $(TOP_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_top.sdc)
SDC_HELPER_DIR  ?= /opt/signoff

# KIT VIEWS
# The 1.0 GHz grade maps to RVT first and LVT where time is short. The
# 1.2 GHz grade works in LVT, with RVT where a path has slack to give back,
# and takes SLVT only by the scripted swap after routing.
LIB_DIR       = $(KIT_DIR)/lib/NLDM
THRESHOLDS    = $(if $(GRADE),LVT RVT,RVT LVT)
LAYOUT_VTS    = $(THRESHOLDS) $(if $(GRADE),SLVT)
cell_libs     = $(foreach vt,$(or $(2),$(THRESHOLDS)),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  SEQ_$(vt)_$(1)_nldm_220123.lib))
TECH_LEF      = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
cell_lefs     = $(foreach vt,$(1),$(KIT_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
CELL_LEFS     = $(call cell_lefs,$(LAYOUT_VTS))
SRAMS         = fakeram7_128x64 fakeram7_256x32
SRAM_LEFS     = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef)
SRAM_LIBS     = $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)

# DFFHQx4 has no scan twin, so only DFFHQN flops are mapped and swapped later.
# SLVT stays out of every repair, and comes only from the scripted swap.
DONT_USE_BASE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
DONT_USE      = $(DONT_USE_BASE) $(if $(GRADE),*_ASAP7_75t_SL)

# PIN LISTS
# Release 1.2's operand edge, which the top's pin script reads, and the
# committed lists of every signal pin of each level, which the layouts are
# held to
OPERAND_PINS := doc/operand_pins.csv
PART_PINS    := doc/mxe_part_pins.csv
TOP_PINS     := doc/mxe_top_pins.csv
PART_SPARES  := doc/mxe_part_spares.csv
TOP_SPARES   := doc/mxe_top_spares.csv

# Shared by every layout run
LAYOUT_ENV = KIT_DIR=$(KIT_DIR) FLOW_DIR=flow THREADS=$(THREADS) \
             TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)" \
             SS_LIBS="$(call cell_libs,SS,$(LAYOUT_VTS)) $(SRAM_LIBS)" FF_LIBS="$(call cell_libs,FF,$(LAYOUT_VTS)) $(SRAM_LIBS)" \
             TT_LIBS="$(call cell_libs,TT,$(LAYOUT_VTS)) $(SRAM_LIBS)" \
             DONT_USE="$(DONT_USE)"

synth_env = SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) \
            SYNTH_LIBS="$(call cell_libs,SS,$(or $(2),$(THRESHOLDS))) $(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
            SYNTH_LEFS="$(call cell_lefs,$(or $(2),$(THRESHOLDS))) $(SRAM_LEFS)" SYNTH_DONT_USE="$(DONT_USE_BASE)" \
            SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

# The 1.2 GHz grade's netlists leave synthesis in LVT. The clock gates stay
# the cell that the RTL names.
LVT_LIBS = $(call cell_libs,SS,LVT)
lvt_move = python3 flow/common/threshold_move.py $(1) $(2) --to L --keep 'ICG*' $(addprefix --lib ,$(LVT_LIBS))

.PHONY: all platform synth-part floorplan-part place-part cts-part route-part slvt-part final-part views-part slvt-top \
        power-sources-part power-sources-top synth-top floorplan-top place-top cts-top route-top eco-top final-top views-top part top \
        clean-part clean-top
all: part top
part: final-part views-part
top: final-top views-top

platform: $(KIT_DIR)/.copied

# PARTITION: SYNTHESIS
# Both grades share one synthesized partition, since the frozen core holds
# exactly the 1.0 GHz grade's netlist at 52%. An LVT synthesis at 833 ps
# grew the cells by 2.4%, so the 1.2 GHz grade takes that netlist with its
# cells moved to their LVT twins, of the same footprint, and gains the rest
# of its speed by sizing in layout.
BASE_PART := $(BUILD)/mxe_part
synth-part: $(PART)/synth/mxe_part.v

$(BASE_PART)/synth/inputs.sha: $(RTL_FILES) $(CONSTRAINTS_DIR)/mxe_part_flow.sdc $(CONSTRAINTS_DIR)/mxe_part.sdc tools/synth.tcl \
                               $(KIT_DIR)/.copied FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(DONT_USE_BASE) RVT LVT $(SYNTH_VERSION))

$(BASE_PART)/synth/mxe_part.v: $(BASE_PART)/synth/inputs.sha
	env $(call synth_env,mxe_part,RVT LVT) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(CONSTRAINTS_DIR)/mxe_part_flow.sdc \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

ifneq ($(GRADE),)
$(PART)/synth/mxe_part.v: $(BASE_PART)/synth/mxe_part.v flow/common/threshold_move.py
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(BASE_PART)/synth/stages $(@D)/stages
	$(call lvt_move,$<,$@) | tee $(@D)/synth.log
endif

# PARTITION: FLOORPLAN
PART_FLOORPLAN_SCRIPTS = flow/mxe_part/floorplan.tcl flow/mxe_part/pins.tcl flow/common/pins.tcl flow/mxe_part/pdn.tcl \
                         flow/common/kit.tcl flow/common/scan.tcl flow/common/stage.tcl flow/common/report.tcl
floorplan-part: $(PART)/floorplan/mxe_part.odb

$(PART)/floorplan/inputs.sha: $(PART)/synth/mxe_part.v $(PART_LAYOUT_SDC_FILES) $(PART_FLOORPLAN_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/floorplan/mxe_part.odb: $(PART)/floorplan/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) NETLIST=$(PART)/synth/mxe_part.v SDC=$(PART_LAYOUT_SDC) \
	  $(LAYOUT) flow/mxe_part/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# PARTITION: PLACEMENT
PART_PLACE_SCRIPTS = flow/mxe_part/place.tcl flow/mxe_part/scan.tcl flow/mxe_part/spares.tcl flow/common/kit.tcl \
                     flow/common/scan.tcl flow/common/spares.tcl flow/common/stage.tcl flow/common/report.tcl
place-part: $(PART)/place/mxe_part.odb $(PART)/place/mxe_part.png

$(PART)/place/inputs.sha: $(PART)/floorplan/mxe_part.odb $(PART_LAYOUT_SDC_FILES) $(PART_PLACE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/place/mxe_part.odb: $(PART)/place/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/floorplan/mxe_part.odb SDC=$(PART_LAYOUT_SDC) \
	  $(LAYOUT) flow/mxe_part/place.tcl 2>&1 | tee $(@D)/place.log

$(PART)/place/mxe_part.png: $(PART)/place/mxe_part.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS)" DEF=$(PART)/place/mxe_part.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl 2>&1 | tee $(@D)/picture.log

# PARTITION: CLOCK TREE
# Stages after the tree time SS and FF together and read the constraints
# through the sign-off helper, which places the port delays at the mean
# clock arrival.
PART_TREE_SCRIPTS = flow/common/kit.tcl flow/common/stage.tcl flow/common/report.tcl flow/common/spares.tcl \
                    $(SDC_HELPER_DIR)/sdc.tcl
cts-part: $(PART)/cts/mxe_part.odb

$(PART)/cts/inputs.sha: $(PART)/place/mxe_part.odb $(PART_LAYOUT_SDC_FILES) flow/mxe_part/cts.tcl flow/common/clock.tcl \
                        flow/common/scan.tcl $(PART_TREE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/cts/mxe_part.odb: $(PART)/cts/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/place/mxe_part.odb SDC=$(PART_LAYOUT_SDC) \
	  $(LAYOUT) flow/mxe_part/cts.tcl 2>&1 | tee $(@D)/cts.log

# PARTITION: ROUTING
route-part: $(PART)/route/mxe_part.odb

$(PART)/route/inputs.sha: $(PART)/cts/mxe_part.odb $(PART_LAYOUT_SDC_FILES) flow/mxe_part/route.tcl $(PART_TREE_SCRIPTS) \
                          $(KIT_DIR)/rcx_patterns.rules FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/route/mxe_part.odb: $(PART)/route/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/cts/mxe_part.odb SDC=$(PART_LAYOUT_SDC) \
	  $(LAYOUT) flow/mxe_part/route.tcl 2>&1 | tee $(@D)/route.log

# PARTITION: SLVT SWAP
# The 1.2 GHz grade only: on the routed database, the cells of paths that
# still miss move to their SLVT twins, which keep footprint and pins.
ifneq ($(GRADE),)
PART_ROUTED := $(PART)/slvt/mxe_part.odb
slvt-part: $(PART_ROUTED)

$(PART)/slvt/inputs.sha: $(PART)/route/mxe_part.odb $(PART_LAYOUT_SDC_FILES) flow/common/slvt_swap.tcl $(PART_TREE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^) $(PART)/route/mxe_part.spef,$(LAYOUT_VERSION))

$(PART)/slvt/mxe_part.odb: $(PART)/slvt/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/route/mxe_part.odb SPEF=$(PART)/route/mxe_part.spef \
	  SDC=$(PART_LAYOUT_SDC) $(LAYOUT) flow/common/slvt_swap.tcl 2>&1 | tee $(@D)/slvt.log
else
PART_ROUTED := $(PART)/route/mxe_part.odb
endif

# PARTITION: FILL, CHECKS AND GDS
# The SRAMs have no layout in the kit and stay black boxes in the GDS.
final-part: $(PART)/final/mxe_part.odb $(PART)/final/mxe_part.gds $(PART)/final/mxe_part.png

$(PART)/final/inputs.sha: $(PART_ROUTED) $(PART_LAYOUT_SDC_FILES) flow/mxe_part/final.tcl flow/common/clock.tcl \
                          $(PART_TREE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/final/mxe_part.odb: $(PART)/final/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART_ROUTED) SDC=$(PART_LAYOUT_SDC) \
	  $(LAYOUT) flow/mxe_part/final.tcl 2>&1 | tee $(@D)/final.log

CELL_GDS = $(foreach vt,$(LAYOUT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(PART)/final/mxe_part.gds: $(PART)/final/mxe_part.odb flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd in_def=$(PART)/final/mxe_part.def -rd top=mxe_part \
	  -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd black_boxes='fakeram7_.*' -rd withdrawn=$(KIT_WITHDRAWN) -rd out=$@ 2>&1 | tee $(@D)/merge.log

$(PART)/final/mxe_part.png: $(PART)/final/mxe_part.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS)" DEF=$(PART)/final/mxe_part.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl 2>&1 | tee $(@D)/picture.log

# PARTITION: VIEWS FOR THE TOP
# From the routed partition, one corner a session, so that each view
# carries only its own corner's delays.
views-part: $(PART)/abstract/mxe_part.lef $(PART)/abstract/mxe_part_ss.lib $(PART)/abstract/mxe_part_ff.lib \
            $(PART)/abstract/mxe_part_tt.lib

$(PART)/abstract/inputs.sha: $(PART)/final/mxe_part.odb $(PART_VIEWS_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_part.sdc) \
                             flow/mxe_part/abstract.tcl flow/common/views.tcl $(PART_TREE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^) $(PART)/final/mxe_part.spef,$(LAYOUT_VERSION))

$(PART)/abstract/mxe_part_%.lib: $(PART)/abstract/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/final/mxe_part.odb \
	  SPEF=$(PART)/final/mxe_part.spef SDC=$(PART_VIEWS_SDC) CORNER=$* \
	  $(LAYOUT) flow/mxe_part/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(PART)/abstract/mxe_part.lef: $(PART)/abstract/mxe_part_ss.lib
	test -s $@

$(PART)/abstract/clocks_%.rpt: $(PART)/abstract/mxe_part_%.lib
	test -s $@

# PARTITION: SUPPLY FEED POINTS
# The points where the top's M7 feed lines join the partition's M6 straps,
# for the partition's drop analysis. The top's floorplan is read as it
# stands, since bringing it up to date would run the top's synthesis.
power-sources-part:
	test -s $(TOP)/floorplan/mxe_top.odb
	mkdir -p $(PART)/final
	env TOP_DB=$(TOP)/floorplan/mxe_top.odb SOURCES=$(PART)/final/power_sources.toml \
	  $(LAYOUT) flow/mxe_part/power_sources.tcl 2>&1 | tee $(PART)/final/power_sources.log

# TOP: SUPPLY SOURCES
# The chip's micro-bumps over the block, on the top's M9 straps, for the top's
# drop analysis.
BUMP_PITCH ?= 43.2
BUMP_PAD   ?= 16.2
power-sources-top: $(TOP)/floorplan/mxe_top.odb flow/mxe_top/power_sources.tcl
	env TOP_DB=$(TOP)/floorplan/mxe_top.odb SOURCES=$(TOP)/floorplan/power_sources.toml BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
	  $(LAYOUT) flow/mxe_top/power_sources.tcl 2>&1 | tee $(TOP)/floorplan/power_sources.log

# TOP: SYNTHESIS
# The partition stays a black box, timed by its abstract. The top is not
# held to a frozen area, so the 1.2 GHz grade is synthesized at its own
# clock, in LVT first, and then moved to LVT as the partition is.
synth-top: $(TOP)/synth/mxe_top.v

$(TOP)/synth/inputs.sha: $(TOP_RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl $(PART)/abstract/mxe_part_ss.lib \
                         $(PART)/abstract/mxe_part.lef $(if $(GRADE),flow/common/threshold_move.py) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(DONT_USE) $(THRESHOLDS) $(SYNTH_VERSION))

$(TOP)/synth/mxe_top.v: $(TOP)/synth/inputs.sha
	env $(call synth_env,mxe_top) SYNTH_FILES="$(TOP_RTL_FILES)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=mxe_part \
	  SYNTH_EXTRA_LIBS=$(PART)/abstract/mxe_part_ss.lib \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log
	$(if $(GRADE),$(call lvt_move,$@,$@.lvt) | tee -a $(@D)/synth.log && mv $@.lvt $@)

# TOP: FLOORPLAN
TOP_LAYOUT_ENV = $(LAYOUT_ENV) DESIGN=mxe_top PART_LEF=$(PART)/abstract/mxe_part.lef \
                 PART_SS_LIB=$(PART)/abstract/mxe_part_ss.lib PART_FF_LIB=$(PART)/abstract/mxe_part_ff.lib \
                 PART_TT_LIB=$(PART)/abstract/mxe_part_tt.lib
TOP_FLOORPLAN_SCRIPTS = flow/mxe_top/floorplan.tcl flow/mxe_top/pins.tcl flow/common/pins.tcl $(OPERAND_PINS) flow/mxe_top/pdn.tcl \
                        flow/common/kit.tcl flow/common/scan.tcl flow/common/stage.tcl flow/common/report.tcl
floorplan-top: $(TOP)/floorplan/mxe_top.odb

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/mxe_top.v $(TOP_SDC_FILES) $(TOP_FLOORPLAN_SCRIPTS) \
                             $(PART)/abstract/mxe_part.lef $(PART)/abstract/mxe_part_ss.lib FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(TOP)/floorplan/mxe_top.odb: $(TOP)/floorplan/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) NETLIST=$(TOP)/synth/mxe_top.v SDC=$(TOP_SDC) OPERAND_PINS=$(OPERAND_PINS) \
	  $(LAYOUT) flow/mxe_top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# TOP: PLACEMENT
TOP_PLACE_SCRIPTS = flow/mxe_top/place.tcl flow/mxe_top/scan.tcl flow/mxe_top/spares.tcl flow/common/kit.tcl \
                    flow/common/scan.tcl flow/common/spares.tcl flow/common/stage.tcl flow/common/report.tcl
place-top: $(TOP)/place/mxe_top.odb $(TOP)/place/mxe_top.png

$(TOP)/place/inputs.sha: $(TOP)/floorplan/mxe_top.odb $(TOP_SDC_FILES) $(TOP_PLACE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(TOP)/place/mxe_top.odb: $(TOP)/place/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP)/floorplan/mxe_top.odb SDC=$(TOP_SDC) \
	  $(LAYOUT) flow/mxe_top/place.tcl 2>&1 | tee $(@D)/place.log

$(TOP)/place/mxe_top.png: $(TOP)/place/mxe_top.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(PART)/abstract/mxe_part.lef" \
	  DEF=$(TOP)/place/mxe_top.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl 2>&1 | tee $(@D)/picture.log

# TOP: CLOCK TREE
# An S1 gate whose registers miss their aim by more than GATE_TOLERANCE ps
# on global routes is fed again (flow/mxe_top/cts.tcl).
GATE_TOLERANCE ?= $(if $(GRADE),10.0,5.0)
# S1's gates take the flavour that GATE_FLAVOUR names (L, R or SL), or keep
# the tree builder's where it is empty.
GATE_FLAVOUR   ?= $(if $(GRADE),L)
cts-top: $(TOP)/cts/mxe_top.odb

$(TOP)/cts/inputs.sha: $(TOP)/place/mxe_top.odb $(TOP_SDC_FILES) flow/mxe_top/cts.tcl flow/common/clock.tcl flow/common/scan.tcl \
                       flow/mxe_top/partition_clock.tcl $(PART_TREE_SCRIPTS) $(PART)/abstract/mxe_part_ss.lib \
                       $(PART)/abstract/mxe_part_ff.lib $(PART)/abstract/clocks_ss.rpt $(PART)/abstract/clocks_ff.rpt FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION) gate tolerance $(GATE_TOLERANCE) flavour $(GATE_FLAVOUR))

$(TOP)/cts/mxe_top.odb: $(TOP)/cts/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP)/place/mxe_top.odb SDC=$(TOP_SDC) GATE_TOLERANCE=$(GATE_TOLERANCE) GATE_FLAVOUR=$(GATE_FLAVOUR) \
	  $(LAYOUT) flow/mxe_top/cts.tcl 2>&1 | tee $(@D)/cts.log

# TOP: ROUTING
route-top: $(TOP)/route/mxe_top.odb

$(TOP)/route/inputs.sha: $(TOP)/cts/mxe_top.odb $(TOP_SDC_FILES) flow/mxe_top/route.tcl flow/mxe_top/partition_clock.tcl \
                         $(PART_TREE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(TOP)/route/mxe_top.odb: $(TOP)/route/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP)/cts/mxe_top.odb SDC=$(TOP_SDC) \
	  $(LAYOUT) flow/mxe_top/route.tcl 2>&1 | tee $(@D)/route.log

# TOP: SLVT SWAP
ifneq ($(GRADE),)
TOP_ROUTED := $(TOP)/slvt/mxe_top.odb
slvt-top: $(TOP_ROUTED)

$(TOP)/slvt/inputs.sha: $(TOP)/route/mxe_top.odb $(TOP_SDC_FILES) flow/common/slvt_swap.tcl $(PART_TREE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^) $(TOP)/route/mxe_top.spef,$(LAYOUT_VERSION))

$(TOP)/slvt/mxe_top.odb: $(TOP)/slvt/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP)/route/mxe_top.odb SPEF=$(TOP)/route/mxe_top.spef \
	  SDC=$(TOP_SDC) $(LAYOUT) flow/common/slvt_swap.tcl 2>&1 | tee $(@D)/slvt.log
else
TOP_ROUTED := $(TOP)/route/mxe_top.odb
endif

# TOP: HOLD ECO
# The routed top is timed on OpenRCX's extraction, and each end under
# ECO_HOLD_MARGIN ps of hold there gets hold cells, placed and routed into
# the standing layout; with none, the layout passes unchanged
# (flow/mxe_top/eco_hold.tcl).
ECO_HOLD_MARGIN ?= 1.0
OPENROAD_VERSION = $(shell openroad -version 2>&1 | head -1)
eco-top: $(TOP)/eco/mxe_top.odb

$(TOP)/eco/inputs.sha: $(TOP_ROUTED) $(TOP_SDC_FILES) flow/mxe_top/eco_hold.tcl flow/common/rcx_extract.tcl flow/common/clock.tcl \
                       flow/mxe_top/partition_clock.tcl $(PART_TREE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(OPENROAD_VERSION) margin $(ECO_HOLD_MARGIN))

$(TOP)/eco/mxe_top.odb: $(TOP)/eco/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP_ROUTED) SDC=$(TOP_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(LAYOUT) flow/mxe_top/eco_hold.tcl 2>&1 | tee $(@D)/eco.log

# TOP: FILL, CHECKS AND GDS
# The partitions' own GDS goes in under their abstracts.
final-top: $(TOP)/final/mxe_top.odb $(TOP)/final/mxe_top.gds $(TOP)/final/mxe_top.png

$(TOP)/final/inputs.sha: $(TOP)/eco/mxe_top.odb $(TOP_SDC_FILES) flow/mxe_top/final.tcl flow/common/clock.tcl \
                         flow/mxe_top/partition_clock.tcl $(PART_TREE_SCRIPTS) $(KIT_DIR)/rcx_patterns.rules FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(TOP)/final/mxe_top.odb: $(TOP)/final/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP)/eco/mxe_top.odb SDC=$(TOP_SDC) \
	  $(LAYOUT) flow/mxe_top/final.tcl 2>&1 | tee $(@D)/final.log

$(TOP)/final/mxe_top.gds: $(TOP)/final/mxe_top.odb $(PART)/final/mxe_part.gds flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd in_def=$(TOP)/final/mxe_top.def -rd top=mxe_top \
	  -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(PART)/abstract/mxe_part.lef" \
	  -rd gds="$(CELL_GDS) $(PART)/final/mxe_part.gds" \
	  -rd black_boxes='fakeram7_.*' -rd withdrawn=$(KIT_WITHDRAWN) -rd out=$@ 2>&1 | tee $(@D)/merge.log

$(TOP)/final/mxe_top.png: $(TOP)/final/mxe_top.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(PART)/abstract/mxe_part.lef" \
	  DEF=$(TOP)/final/mxe_top.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl 2>&1 | tee $(@D)/picture.log

# TOP: VIEWS FOR THE CHIP
# As for the partition: from the final database and its extracted wires,
# one corner a session, from constraints without a port driving cell.
TOP_VIEWS_SDC ?= $(CONSTRAINTS_DIR)/mxe_top$(GRADE_SUFFIX)_views.sdc
views-top: $(TOP)/abstract/mxe_top.lef $(TOP)/abstract/mxe_top_ss.lib $(TOP)/abstract/mxe_top_ff.lib \
           $(TOP)/abstract/mxe_top_tt.lib

$(TOP)/abstract/inputs.sha: $(TOP)/final/mxe_top.odb $(TOP_VIEWS_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_top.sdc) \
                            flow/mxe_top/abstract.tcl flow/common/views.tcl $(PART_TREE_SCRIPTS) \
                            $(PART)/abstract/mxe_part_ss.lib $(PART)/abstract/mxe_part_tt.lib $(PART)/abstract/mxe_part_ff.lib FORCE
	$(call record_inputs,$(filter-out FORCE,$^) $(TOP)/final/mxe_top.spef,$(LAYOUT_VERSION))

$(TOP)/abstract/mxe_top_%.lib: $(TOP)/abstract/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) PREVIOUS_DB=$(TOP)/final/mxe_top.odb \
	  SPEF=$(TOP)/final/mxe_top.spef SDC=$(TOP_VIEWS_SDC) CORNER=$* \
	  $(LAYOUT) flow/mxe_top/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(TOP)/abstract/mxe_top.lef: $(TOP)/abstract/mxe_top_ss.lib
	test -s $@

# HOLD BUFFER CAUSES
# Each level's hold buffers by the class of the pin that their chain ends on,
# from the final netlists
HOLD_CAUSES := $(BUILD)/hold_causes$(GRADE_SUFFIX)
.PHONY: hold-causes
hold-causes: $(PART)/final/mxe_part.odb $(TOP)/final/mxe_top.odb scripts/hold_causes.py
	mkdir -p $(HOLD_CAUSES)
	python3 scripts/hold_causes.py --level mxe_part $(PART)/final/mxe_part.v \
	  $(addprefix --lib ,$(call cell_libs,FF,$(LAYOUT_VTS)) $(SRAM_LIBS)) --csv $(HOLD_CAUSES)/mxe_part.csv \
	  | tee $(HOLD_CAUSES)/mxe_part.txt
	python3 scripts/hold_causes.py --level mxe_top $(TOP)/final/mxe_top.v \
	  $(addprefix --lib ,$(call cell_libs,FF,$(LAYOUT_VTS)) $(SRAM_LIBS) $(PART)/abstract/mxe_part_ff.lib) \
	  --csv $(HOLD_CAUSES)/mxe_top.csv | tee $(HOLD_CAUSES)/mxe_top.txt

# CLOCK TREE REPORTS
# Insertion delay, skew and the arrivals of groups of sinks, partitions and
# macros, for both levels at SS and FF, one corner a session as the views
# are written. A group is a name and a pattern for clock pin full names.
CLOCK_REPORT      := $(BUILD)/clock_report$(GRADE_SUFFIX)
PART_CLOCK_GROUPS ?= {sram *.u_ram/clk} {operands u_core.u_operand.*} {checker u_core.u_checker.*} {node u_node.*}
TOP_CLOCK_GROUPS  ?= {s1 u_input.*} {s2 u_column*} {drain u_drain.*}
.PHONY: clock-report clock-report-selftest

define clock_report_run
env $(1) STAGE_DIR=$(CLOCK_REPORT)/$(2) PREVIOUS_DB=$(3)/final/$(2).odb SPEF=$(3)/final/$(2).spef SDC=$(4) \
  CLOCK_GROUPS='$(5)' CORNER=$(6) $(LAYOUT) flow/common/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT)/$(2)_$(6).log

endef

clock-report: $(PART)/final/mxe_part.odb $(TOP)/final/mxe_top.odb $(PART)/abstract/clocks_ss.rpt \
              $(PART)/abstract/clocks_ff.rpt flow/common/clock_report.tcl
	mkdir -p $(CLOCK_REPORT)/mxe_part $(CLOCK_REPORT)/mxe_top
	$(foreach corner,ss ff,$(call clock_report_run,$(LAYOUT_ENV) DESIGN=mxe_part,mxe_part,$(PART),$(PART_VIEWS_SDC),$(PART_CLOCK_GROUPS),$(corner)))
	$(foreach corner,ss ff,$(call clock_report_run,$(TOP_LAYOUT_ENV),mxe_top,$(TOP),$(TOP_VIEWS_SDC),$(TOP_CLOCK_GROUPS),$(corner)))

# A group that matches no clock pin must fail the report.
clock-report-selftest: $(PART)/final/mxe_part.odb flow/common/clock_report.tcl
	mkdir -p $(CLOCK_REPORT)/selftest
	if env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(CLOCK_REPORT)/selftest PREVIOUS_DB=$(PART)/final/mxe_part.odb \
	  SPEF=$(PART)/final/mxe_part.spef SDC=$(PART_VIEWS_SDC) CLOCK_GROUPS='{sram */u_ram/clk}' CORNER=ss \
	  $(LAYOUT) flow/common/clock_report.tcl > $(CLOCK_REPORT)/selftest/clock_report.log 2>&1 ; then \
	  echo "FAIL clock report self-test: a group that matches nothing passed" ; exit 1 ; fi
	grep -m1 -F 'clock report: group sram pattern */u_ram/clk matches no register or macro clock pin' $(CLOCK_REPORT)/selftest/clock_report.log

# THE DESIGN OF RECORD
# The hand-off, flat timing and the final scripts take these sign-off runs and
# build folders.
PART_CONFIG ?= mxe_part$(GRADE_SUFFIX)
TOP_CONFIG  ?= mxe_top$(GRADE_SUFFIX)
PART_FINAL  ?= $(PART)
TOP_FINAL   ?= $(TOP)
config_of    = $(if $(filter mxe_part,$(1)),$(PART_CONFIG),$(TOP_CONFIG))

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

# PARTITION: LAYOUT GATE
# Run on the placed database: constraints that match nothing, unconstrained
# endpoints (the spare flops' tied clocks excepted), macro placement, supply
# connections and the spare cells against the place stage's map.
.PHONY: gate-part gate-part-selftest
GATE_ENV = $(LAYOUT_ENV) DESIGN=mxe_part SPARE_MAP=$(PART)/place/spares.csv

gate-part: $(PART)/place/mxe_part.odb
	mkdir -p $(PART)/gate
	env $(GATE_ENV) STAGE_DIR=$(PART)/gate PREVIOUS_DB=$< SDC=$(PART_LAYOUT_SDC) \
	  STAGE_LOGS="$(PART)/floorplan/floorplan.log $(PART)/place/place.log" \
	  $(LAYOUT) flow/common/gate_checks.tcl 2>&1 | tee $(PART)/gate/gate.log

# Each broken copy must fail the gate with the fault it was broken for: case,
# kind of fault and a word of its message.
GATE_SELFTEST      = $(PART)/gate_selftest
GATE_LAYOUT_FAULTS = macro_off_grid:macro:manufacturing macro_off_track:macro:tracks \
                     macro_overlap:macro:overlaps macro_outside:macro:outside macro_unplaced:macro:UNPLACED \
                     supply_pin:supply:VDD supply_split:grid:piece clock_open:setup:unclocked \
                     clock_tied:setup:unclocked spare_resized:spares:NAND2x2
GATE_SDC_FAULTS    = missing_pin:constraints:found open_output:setup:unconstrained
gate_field = $(word $(2),$(subst :, ,$(1)))
gate_run   = env $(GATE_ENV) STAGE_DIR=$(GATE_SELFTEST)/$(1) PREVIOUS_DB=$(2) SDC=$(3) $(LAYOUT) flow/common/gate_checks.tcl

define gate_expect
mkdir -p $(GATE_SELFTEST)/$(1)
if $(call gate_run,$(1),$(2),$(3)) > $(GATE_SELFTEST)/$(1)/gate.log 2>&1 ; then echo "gate self-test: $(1) passed the gate" ; exit 1 ; fi
grep -m1 'gate fault $(4):.*$(5)' $(GATE_SELFTEST)/$(1)/gate.log || { echo "gate self-test: $(1) failed without a $(4) fault on $(5)" ; exit 1 ; }

endef

define gate_layout_case
env $(GATE_ENV) PREVIOUS_DB=$(PART)/place/mxe_part.odb FAULT=$(1) OUTPUT_DB=$(GATE_SELFTEST)/$(1).odb $(LAYOUT) tests/cases/gate_faults.tcl > $(GATE_SELFTEST)/$(1)_fault.log 2>&1
$(call gate_expect,$(1),$(GATE_SELFTEST)/$(1).odb,$(PART_SDC),$(2),$(3))
endef

gate-part-selftest: $(PART)/place/mxe_part.odb flow/common/gate_checks.tcl flow/common/spares.tcl tests/cases/gate_faults.tcl
	rm -rf $(GATE_SELFTEST)
	mkdir -p $(GATE_SELFTEST)
	$(foreach case,$(GATE_LAYOUT_FAULTS),$(call gate_layout_case,$(call gate_field,$(case),1),$(call gate_field,$(case),2),$(call gate_field,$(case),3)))
	$(foreach case,$(GATE_SDC_FAULTS),$(call gate_expect,$(call gate_field,$(case),1),$<,tests/cases/mxe_part_$(call gate_field,$(case),1).sdc,$(call gate_field,$(case),2),$(call gate_field,$(case),3)))
	@echo "gate self-test: every broken copy failed the gate"

include tools/equiv.mk

# HAND-OFF VIEWS
# GDS, LEF, Liberty for SS, TT and FF, netlist and SPEF of each level, the
# constraints of each mode and corner that the sign-off command times,
# resolved into literals, and the top's operand-edge pin order. The views
# are held to the layouts before they are copied, and each resolved file to
# its mode's own files after.
HANDOFF      := $(BUILD)/handoff$(GRADE_SUFFIX)
.PHONY: handoff handoff-constraints handoff-equivalence handoff-selftest check-views operand-pins-check pin-check pin-check-placed pin-lists spare-check spare-check-placed spare-lists \
        flat-timing flat-timing-selftest

define handoff_level
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)/constraints
cp $(2)/final/$(1).gds $(2)/final/$(1).v $(2)/final/spares.csv $(2)/abstract/$(1).lef \
  $(2)/abstract/$(1)_ss.lib $(2)/abstract/$(1)_tt.lib $(2)/abstract/$(1)_ff.lib $(HANDOFF)/$(1)/
cmp $(BUILD)/signoff/$(call config_of,$(1))/parasitics/SS.spef $(BUILD)/signoff/$(call config_of,$(1))/parasitics/TT.spef
cmp $(BUILD)/signoff/$(call config_of,$(1))/parasitics/SS.spef $(BUILD)/signoff/$(call config_of,$(1))/parasitics/FF.spef
cp $(BUILD)/signoff/$(call config_of,$(1))/parasitics/SS.spef $(HANDOFF)/$(1)/$(1).spef
cp $(call resolved_files,$(1)) $(HANDOFF)/$(1)/constraints/
endef

PART_VIEWS = $(PART_FINAL)/abstract/mxe_part.lef $(foreach corner,ss tt ff,$(PART_FINAL)/abstract/mxe_part_$(corner).lib)
TOP_VIEWS  = $(TOP_FINAL)/abstract/mxe_top.lef $(foreach corner,ss tt ff,$(TOP_FINAL)/abstract/mxe_top_$(corner).lib)

# Every port has an arc in every view, scan enable included.
check-views: $(PART_VIEWS) $(TOP_VIEWS) $(PART_FINAL)/final/mxe_part.odb $(TOP_FINAL)/final/mxe_top.odb scripts/check_views.py
	python3 scripts/check_views.py --lef $(PART_FINAL)/abstract/mxe_part.lef --def $(PART_FINAL)/final/mxe_part.def \
	  --supply-layers M6 --lib $(filter %.lib,$(PART_VIEWS))
	python3 scripts/check_views.py --lef $(TOP_FINAL)/abstract/mxe_top.lef --def $(TOP_FINAL)/final/mxe_top.def --tech-lef $(TECH_LEF) \
	  --supply-layers M8 M9 --reserved-m7 --lib $(filter %.lib,$(TOP_VIEWS))

# The copy kept beside the documents, written and compared from the top's
# final DEF
# Every signal pin of each level against its committed list. pin-lists
# writes the lists again from the final layouts, for a deliberate change.
pin-check: $(PART)/final/mxe_part.odb $(TOP)/final/mxe_top.odb flow/common/pin_list.py
	python3 flow/common/pin_list.py $(PART)/final/mxe_part.def $(PART_PINS) --check
	python3 flow/common/pin_list.py $(TOP)/final/mxe_top.def $(TOP_PINS) --check

# The partition's pins are fixed at the floorplan, so CI holds its placed
# layout to the list.
pin-check-placed: $(PART)/place/mxe_part.odb flow/common/pin_list.py
	python3 flow/common/pin_list.py $(PART)/place/mxe_part.def $(PART_PINS) --check

pin-lists: $(PART)/final/mxe_part.odb $(TOP)/final/mxe_top.odb flow/common/pin_list.py
	python3 flow/common/pin_list.py $(PART)/final/mxe_part.def $(PART_PINS)
	python3 flow/common/pin_list.py $(TOP)/final/mxe_top.def $(TOP_PINS)

# Both grades keep the spare cells of the 1.0 GHz grade's lists, at the same
# places. The partition places its spares before any repair, so CI holds its
# placed layout to the list too.
spare-check: $(PART)/final/mxe_part.odb $(TOP)/final/mxe_top.odb flow/common/spare_list.py
	python3 flow/common/spare_list.py $(PART)/final/spares.csv $(PART_SPARES) --check
	python3 flow/common/spare_list.py $(TOP)/final/spares.csv $(TOP_SPARES) --check

spare-check-placed: $(PART)/place/mxe_part.odb flow/common/spare_list.py
	python3 flow/common/spare_list.py $(PART)/place/spares.csv $(PART_SPARES) --check

spare-lists: $(PART)/final/mxe_part.odb $(TOP)/final/mxe_top.odb flow/common/spare_list.py
	python3 flow/common/spare_list.py $(PART)/final/spares.csv $(PART_SPARES)
	python3 flow/common/spare_list.py $(TOP)/final/spares.csv $(TOP_SPARES)

operand-pins-check: $(TOP)/final/mxe_top.odb flow/common/operand_pins.py
	python3 flow/common/operand_pins.py $(TOP)/final/mxe_top.def $(OPERAND_PINS) --check

handoff: part top check-views operand-pins-check pin-check spare-check
	$(MAKE) -j$(CONSTRAINTS_JOBS) handoff-constraints
	$(call handoff_level,mxe_part,$(PART_FINAL))
	$(call handoff_level,mxe_top,$(TOP_FINAL))
	$(MAKE) -j$(CONSTRAINTS_JOBS) handoff-equivalence
	cp $(OPERAND_PINS) $(HANDOFF)/mxe_top/operand_pins.csv
	cp $(TOP_PINS) $(HANDOFF)/mxe_top/mxe_top_pins.csv
	git describe --always --dirty > $(HANDOFF)/COMMIT
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: views of both levels in $(HANDOFF)"

# HAND-OFF CONSTRAINTS
# Each mode that a level's sign-off configuration names is read at each of
# its corners in a session of its own, as the sign-off command reads it, and
# written back with every figure and reference register as a literal. Each
# reference register must be the one that the level's sign-off run recorded
# for that mode and corner, and that run must be of the same DEF. The
# sessions read the Liberty files and parasitics that the sign-off run read
# (see flow/common/handoff_session.tcl).
RESOLVE             ?= $(BUILD)/resolve$(GRADE_SUFFIX)
CONSTRAINTS_JOBS    ?= 2
CONSTRAINTS_THREADS ?= 2
# openroad, since the router's own at_mean_arrival picks other registers than the sign-off run on the same design and parasitics
CONSTRAINTS_TIMER    = openroad -exit -no_init -no_splash -threads $(CONSTRAINTS_THREADS)
CONSTRAINTS_SCRIPTS  = flow/common/handoff_session.tcl flow/common/kit.tcl flow/common/handoff_constraints.py \
                       $(SDC_HELPER_DIR)/sdc.tcl
PART_MODES          := $(shell python3 flow/common/handoff_constraints.py modes signoff/$(PART_CONFIG).toml)
TOP_MODES           := $(shell python3 flow/common/handoff_constraints.py modes signoff/$(TOP_CONFIG).toml)
level_modes          = $(if $(filter mxe_part,$(1)),$(PART_MODES),$(TOP_MODES))
resolved_files       = $(foreach job,$(call level_modes,$(1)),$(RESOLVE)/$(1)/$(1)_$(subst /,_,$(job)).sdc)
equivalence_files    = $(foreach job,$(call level_modes,$(1)),$(RESOLVE)/$(1)/equivalence/$(subst /,_,$(job)).txt)
upper                = $(shell echo $(1) | tr a-z A-Z)
signoff_run          = $(wildcard $(addprefix $(BUILD)/signoff/$(call config_of,$(1))/timing/$(2)/$(call upper,$(3))/,sta.tcl sta.tsv))

CONSTRAINTS_ENV  = FLOW_DIR=flow TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)"
PART_RESOLVE_ENV = $(CONSTRAINTS_ENV) DESIGN=mxe_part SIGNOFF_DIR=$(BUILD)/signoff/$(PART_CONFIG)
TOP_RESOLVE_ENV  = $(CONSTRAINTS_ENV) DESIGN=mxe_top SIGNOFF_DIR=$(BUILD)/signoff/$(TOP_CONFIG) PART_LEF=$(PART_FINAL)/abstract/mxe_part.lef
PART_HANDOFF_ENV = $(PART_RESOLVE_ENV) SPEF=$(HANDOFF)/mxe_part/mxe_part.spef
TOP_HANDOFF_ENV  = $(CONSTRAINTS_ENV) DESIGN=mxe_top SIGNOFF_DIR=$(BUILD)/signoff/$(TOP_CONFIG) \
                   PART_LEF=$(HANDOFF)/mxe_part/mxe_part.lef SPEF=$(HANDOFF)/mxe_top/mxe_top.spef

# Level, its build folder, mode, corner, the two environments and the
# resolved file's other inputs
define constraints_rules
$(RESOLVE)/$(1)/$(1)_$(3)_$(4).sdc: $(2)/final/$(1).v $(2)/final/$(1).def $(call signoff_run,$(1),$(3),$(4)) \
    $(wildcard $(BUILD)/signoff/$(call config_of,$(1))/report.json) signoff/$(call config_of,$(1)).toml $(wildcard $(CONSTRAINTS_DIR)/$(1)*.sdc) \
    flow/common/resolve_constraints.tcl $(CONSTRAINTS_SCRIPTS) $(7)
	mkdir -p $$(@D)
	env $(5) CONFIG=signoff/$(call config_of,$(1)).toml NETLIST=$(2)/final/$(1).v DEF=$(2)/final/$(1).def MODE=$(3) CORNER=$(4) OUTPUT=$$@ \
	  $(CONSTRAINTS_TIMER) flow/common/resolve_constraints.tcl > $$@.log 2>&1 || { grep -v WARNING $$@.log | tail -20 ; exit 1 ; }
	grep 'resolve constraints:' $$@.log

$(RESOLVE)/$(1)/equivalence/$(3)_$(4)_source.tsv: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(call signoff_run,$(1),$(3),$(4)) signoff/$(call config_of,$(1)).toml \
    $(wildcard $(CONSTRAINTS_DIR)/$(1)*.sdc) flow/common/constraints_timing.tcl $(CONSTRAINTS_SCRIPTS)
	mkdir -p $$(@D)
	env $(6) CONFIG=signoff/$(call config_of,$(1)).toml NETLIST=$(HANDOFF)/$(1)/$(1).v MODE=$(3) CORNER=$(4) SUMMARY=$$@ \
	  $(CONSTRAINTS_TIMER) flow/common/constraints_timing.tcl > $$@.log 2>&1 || { grep -v WARNING $$@.log | tail -20 ; exit 1 ; }

$(RESOLVE)/$(1)/equivalence/$(3)_$(4)_resolved.tsv: $(HANDOFF)/$(1)/constraints/$(1)_$(3)_$(4).sdc $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF)/$(1)/$(1).spef \
    $(call signoff_run,$(1),$(3),$(4)) flow/common/constraints_timing.tcl $(CONSTRAINTS_SCRIPTS)
	mkdir -p $$(@D)
	env $(6) NETLIST=$(HANDOFF)/$(1)/$(1).v MODE=$(3) CORNER=$(4) RESOLVED=$$< SUMMARY=$$@ \
	  $(CONSTRAINTS_TIMER) flow/common/constraints_timing.tcl > $$@.log 2>&1 || { grep -v WARNING $$@.log | tail -20 ; exit 1 ; }

$(RESOLVE)/$(1)/equivalence/$(3)_$(4).txt: $(RESOLVE)/$(1)/equivalence/$(3)_$(4)_source.tsv \
    $(RESOLVE)/$(1)/equivalence/$(3)_$(4)_resolved.tsv flow/common/handoff_constraints.py
	python3 flow/common/handoff_constraints.py compare $$(filter %.tsv,$$^) --label "$(1) $(3) $(call upper,$(4))" | tee $$@

endef

$(foreach job,$(PART_MODES),$(eval $(call constraints_rules,mxe_part,$(PART_FINAL),$(word 1,$(subst /, ,$(job))),$(word 2,$(subst /, ,$(job))),$(PART_RESOLVE_ENV),$(PART_HANDOFF_ENV),)))
$(foreach job,$(TOP_MODES),$(eval $(call constraints_rules,mxe_top,$(TOP_FINAL),$(word 1,$(subst /, ,$(job))),$(word 2,$(subst /, ,$(job))),$(TOP_RESOLVE_ENV),$(TOP_HANDOFF_ENV),$(PART_FINAL)/abstract/mxe_part.lef)))

handoff-constraints: $(call resolved_files,mxe_part) $(call resolved_files,mxe_top)
	test -n "$(PART_MODES)" && test -n "$(TOP_MODES)"

handoff-equivalence: $(call equivalence_files,mxe_part) $(call equivalence_files,mxe_top)
	test -n "$(PART_MODES)" && test -n "$(TOP_MODES)"
	@echo "handoff: every resolved file times as its mode's own files, $(words $^) modes and corners"

# Two bad inputs for the partition's func mode at SS. A record that names
# another clk register must stop the resolved file, and the resolved file
# without the input delays of the port that the second case names must fail
# the comparison on that port.
HANDOFF_SELFTEST  = $(RESOLVE)/selftest
HANDOFF_REFERENCE = tests/cases/handoff_wrong_reference.tsv
HANDOFF_DROPPED   = tests/cases/handoff_dropped_input.txt
handoff-selftest: $(RESOLVE)/mxe_part/equivalence/func_ss_source.tsv $(HANDOFF_REFERENCE) $(HANDOFF_DROPPED)
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	if env $(PART_RESOLVE_ENV) CONFIG=signoff/$(PART_CONFIG).toml NETLIST=$(PART_FINAL)/final/mxe_part.v DEF=$(PART_FINAL)/final/mxe_part.def \
	    MODE=func CORNER=ss SIGNOFF_RECORD=$(HANDOFF_REFERENCE) OUTPUT=$(HANDOFF_SELFTEST)/wrong_reference.sdc \
	    $(CONSTRAINTS_TIMER) flow/common/resolve_constraints.tcl > $(HANDOFF_SELFTEST)/wrong_reference.log 2>&1 ; then \
	  echo "handoff self-test: the wrong reference record passed" ; exit 1 ; fi
	test ! -e $(HANDOFF_SELFTEST)/wrong_reference.sdc
	grep -A2 'resolve constraints: FAILED, mxe_part func SS reference pins differ' $(HANDOFF_SELFTEST)/wrong_reference.log
	grep -q '^  clk: .* here, .* in the sign-off run' $(HANDOFF_SELFTEST)/wrong_reference.log
	python3 flow/common/handoff_constraints.py drop $(HANDOFF_DROPPED) \
	  $(HANDOFF)/mxe_part/constraints/mxe_part_func_ss.sdc $(HANDOFF_SELFTEST)/mxe_part_func_ss.sdc
	env $(PART_HANDOFF_ENV) NETLIST=$(HANDOFF)/mxe_part/mxe_part.v MODE=func CORNER=ss RESOLVED=$(HANDOFF_SELFTEST)/mxe_part_func_ss.sdc \
	  SUMMARY=$(HANDOFF_SELFTEST)/func_ss_resolved.tsv \
	  $(CONSTRAINTS_TIMER) flow/common/constraints_timing.tcl > $(HANDOFF_SELFTEST)/timing.log 2>&1
	if python3 flow/common/handoff_constraints.py compare $< $(HANDOFF_SELFTEST)/func_ss_resolved.tsv \
	    --label "mxe_part func SS" > $(HANDOFF_SELFTEST)/compare.log ; then \
	  echo "handoff self-test: the file without the delay passed" ; exit 1 ; fi
	cat $(HANDOFF_SELFTEST)/compare.log
	grep -q 'constraints equivalence: FAILED, mxe_part func SS' $(HANDOFF_SELFTEST)/compare.log
	grep -q "port input setup $$(cat $(HANDOFF_DROPPED)):" $(HANDOFF_SELFTEST)/compare.log
	@echo "handoff self-test: the wrong record stopped the resolved file, and the file without the delay failed the comparison"

# FLAT TIMING
# Both levels' final netlists and extracted wires in one session, the
# partition's under each of its eight instances, with the top's functional
# constraints as resolved for the hand-off, so that every port delay counts
# from the register that the top's own sign-off chose. Each corner runs in a
# session of its own, and negative setup or hold slack on any path fails, as
# does setup at SS under the grade's flat floor, the lower figure of
# release 1.4's builds less 5 ps: +24.0 ps at 1.0 GHz, +5.5 ps at 1.2 GHz.
FLAT      := $(BUILD)/flat_timing$(GRADE_SUFFIX)
FLAT_SETUP_FLOOR ?= $(if $(GRADE),5.5,24.0)
FLAT_ENV = $(LAYOUT_ENV) PART_NETLIST=$(PART_FINAL)/final/mxe_part.v PART_SPEF=$(PART_FINAL)/final/mxe_part.spef \
           TOP_NETLIST=$(TOP_FINAL)/final/mxe_top.v TOP_SPEF=$(TOP_FINAL)/final/mxe_top.spef \
           PART_CROSSINGS_SDC=$(CONSTRAINTS_DIR)/mxe_part_crossings.sdc SETUP_FLOOR=$(FLAT_SETUP_FLOOR)
FLAT_INPUTS = $(PART_FINAL)/final/mxe_part.odb $(TOP_FINAL)/final/mxe_top.odb flow/common/flat_timing.tcl flow/common/kit.tcl \
              $(CONSTRAINTS_DIR)/mxe_part_crossings.sdc $(foreach corner,ss tt ff,$(RESOLVE)/mxe_top/mxe_top_func_$(corner).sdc)

flat-timing: $(FLAT_INPUTS)
	mkdir -p $(FLAT)
	for corner in ss tt ff ; do \
	  env $(FLAT_ENV) SDC=$(RESOLVE)/mxe_top/mxe_top_func_$$corner.sdc STAGE_DIR=$(FLAT) CORNER=$$corner \
	    $(LAYOUT) flow/common/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_$$corner.log ; \
	done

# The same run at FF with 200 ps more hold uncertainty on clk must fail on
# hold. At SS, the setup uncertainty on clk is raised by the worst setup
# slack that the run above read less half the floor, so that the worst slack
# falls to half the floor: still positive, it must fail on the floor alone.
flat-timing-selftest: $(FLAT_INPUTS)
	mkdir -p $(FLAT)/selftest
	if env $(FLAT_ENV) SDC=$(RESOLVE)/mxe_top/mxe_top_func_ff.sdc STAGE_DIR=$(FLAT)/selftest CORNER=ff \
	    EXTRA_HOLD_UNCERTAINTY=200 $(LAYOUT) flow/common/flat_timing.tcl > $(FLAT)/selftest/flat_ff.log 2>&1 ; then \
	  echo "flat timing self-test: the raised uncertainty passed" ; exit 1 ; fi
	grep -m1 'flat timing: FAILED, hold slack' $(FLAT)/selftest/flat_ff.log
	@echo "flat timing self-test: the raised uncertainty failed on hold"
	raise=$$(sed -n 's/^worst setup slack, all paths (ps): \(-\?[0-9.]*\)$$/\1/p' $(FLAT)/summary_ss.rpt | \
	  awk -v floor=$(FLAT_SETUP_FLOOR) 'NF == 1 { printf "%.1f", $$1 - floor / 2 }') ; \
	test -n "$$raise" || { echo "flat timing self-test: no worst setup slack in $(FLAT)/summary_ss.rpt" ; exit 1 ; } ; \
	if env $(FLAT_ENV) SDC=$(RESOLVE)/mxe_top/mxe_top_func_ss.sdc STAGE_DIR=$(FLAT)/selftest CORNER=ss \
	    EXTRA_SETUP_UNCERTAINTY=$$raise $(LAYOUT) flow/common/flat_timing.tcl > $(FLAT)/selftest/flat_ss.log 2>&1 ; then \
	  echo "flat timing self-test: setup under the floor passed" ; exit 1 ; fi
	grep -m1 -E 'flat timing: FAILED, setup slack [0-9.]+ ps at SS, under $(FLAT_SETUP_FLOOR) ps' $(FLAT)/selftest/flat_ss.log
	@echo "flat timing self-test: positive setup slack under the floor failed at SS"

# CHECKS AND SIGN-OFF

# PROJECT CHECKS
# Targets that the sign-off command does not measure, on the layouts of each
# stage. Each check fails on its bad cases in tests/cases (checks-selftest).
PROJECT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
CI          := $(BUILD)/ci

.PHONY: checks-part checks-top checks-selftest

checks-part: $(PART)/place/mxe_part.odb
	python3 scripts/check_withdrawn_macro.py $(PART)/synth/mxe_part.v $(PART)/place/mxe_part.v $(PART)/place/mxe_part.def
	python3 scripts/check_slvt_share.py $(PART)/synth/mxe_part.v $(PART)/place/mxe_part.def
	python3 scripts/check_floorplan.py --level mxe_part --def $(PART)/place/mxe_part.def --lef $(PROJECT_LEFS) \
	  --flow flow/mxe_part

# The top as CI builds it: synthesized with the partition as a black box of
# its RTL ports, since CI does not route the partition that gives its views.
CI_TOP := $(CI)/mxe_top$(GRADE_SUFFIX)
$(CI_TOP)/synth/mxe_top.v: $(TOP_RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl $(KIT_DIR)/.copied
	mkdir -p $(@D)
	env $(call synth_env,mxe_top) SYNTH_FILES="$(TOP_RTL_FILES)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=mxe_part \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log
	$(if $(GRADE),$(call lvt_move,$@,$@.lvt) | tee -a $(@D)/synth.log && mv $@.lvt $@)

checks-top: $(CI_TOP)/synth/mxe_top.v $(PART)/synth/mxe_part.v
	python3 scripts/check_withdrawn_macro.py $<
	python3 scripts/check_slvt_share.py $<
	python3 scripts/check_operand_latency.py --top $< --part $(PART)/synth/mxe_part.v

checks-selftest:
	python3 scripts/run_cases.py

# SIGN-OFF COMMAND
# Each run gets its own folder, since a run empties it.
SIGNOFF_CORES ?= 8
SIGNOFF        = signoff run -j $(SIGNOFF_CORES)

.PHONY: function-part function-top bench-part bench-top early-part early-top ci-grade ci

# Coverage and mutants judge the RTL, which both grades share, so they run
# once, in the 1.0 GHz grade's configurations. The benches run in each
# grade's configuration, at that grade's core period.
function-part:
	$(SIGNOFF) signoff/$(PART_CONFIG).toml --only lock,design,bench,coverage,mutants --out $(CI)/function_$(PART_CONFIG)

function-top:
	$(SIGNOFF) signoff/$(TOP_CONFIG).toml --only lock,design,bench,coverage,mutants --out $(CI)/function_$(TOP_CONFIG)

bench-part:
	$(SIGNOFF) signoff/$(PART_CONFIG).toml --only lock,design,bench --out $(CI)/function_$(PART_CONFIG)

bench-top:
	$(SIGNOFF) signoff/$(TOP_CONFIG).toml --only lock,design,bench --out $(CI)/function_$(TOP_CONFIG)

early-part: $(PART)/place/mxe_part.odb
	$(SIGNOFF) signoff/$(PART_CONFIG).toml --early $(PART)/place/mxe_part.def --out $(CI)/early_$(PART_CONFIG)

early-top: $(CI_TOP)/synth/mxe_top.v
	$(SIGNOFF) signoff/$(TOP_CONFIG).toml --early $< -D part_views=$(CI)/no_views --out $(CI)/early_$(TOP_CONFIG)

# CI: the function checks of both levels, the partition's flow through global
# placement with its gate, pin list and equivalence proof, early sign-off of both
# levels and the project's checks, with the self-test of the bench's access
# schedule; then the 1.2 GHz grade's benches, placed partition, early sign-off
# and checks. The top's function checks, whose mutants take about ten
# minutes, run beside all the rest, each side at seven threads.
.PHONY: ci-layouts
ci-grade: place-part gate-part pin-check-placed spare-check-placed equiv-part early-part early-top checks-part checks-top

ci-layouts: function-part checks-selftest schedule-selftest
	$(MAKE) -j1 ci-grade
	$(MAKE) -j1 GRADE=1g2 bench-part bench-top ci-grade

ci:
	$(MAKE) -j2 THREADS=7 SIGNOFF_CORES=7 function-top ci-layouts
	@echo "ci: every step passed"

# WHOLE SIGN-OFF
# Every level from its sources to GDS, the sign-off command at the partition
# and then at the top, the hand-off, and the project's own scripts on the
# final layouts, with every bench run at 1.0 and 0.833 ns. Flat timing comes last, since it reads the top's constraints
# as resolved against the top's sign-off run.
FINAL_NETLISTS = PART_NETLIST=$(PART_FINAL)/final/mxe_part.v TOP_NETLIST=$(TOP_FINAL)/final/mxe_top.v \
                 XRESET_PART_DESIGN=$(PART_CONFIG) XRESET_TOP_DESIGN=$(TOP_CONFIG)

.PHONY: checks-final scripts-final signoff-part signoff-top signoff-grade signoff

# Both grades start from the same 51.98% of the frozen core, which the
# floorplan holds to 52%. The tree and setup repair add about 3 points in the
# 1.0 GHz grade and about 5 in the 1.2 GHz grade, whose repair sizes in LVT,
# and the hold cells that remain once the SRAM clocks, partition inputs and
# scan order are scheduled add under one point in either grade.
PART_PLACED_MAX = $(if $(GRADE),0.58,0.56)

checks-final: $(PART_FINAL)/final/mxe_part.odb $(TOP_FINAL)/final/mxe_top.odb
	python3 scripts/check_withdrawn_macro.py $(PART_FINAL)/final/mxe_part.v $(PART_FINAL)/final/mxe_part.def \
	  $(TOP_FINAL)/final/mxe_top.v $(TOP_FINAL)/final/mxe_top.def
	python3 scripts/check_slvt_share.py $(PART_FINAL)/final/mxe_part.def $(TOP_FINAL)/final/mxe_top.def \
	  --block $(PART_FINAL)/final/mxe_part.def $(TOP_FINAL)/final/mxe_top.def
	python3 scripts/check_operand_latency.py --top $(TOP_FINAL)/final/mxe_top.v --part $(PART_FINAL)/final/mxe_part.v
	python3 scripts/check_floorplan.py --level mxe_part --def $(PART_FINAL)/final/mxe_part.def --lef $(PROJECT_LEFS) \
	  --flow flow/mxe_part --placed-max $(PART_PLACED_MAX)
	python3 scripts/check_floorplan.py --level mxe_top --def $(TOP_FINAL)/final/mxe_top.def \
	  --lef $(PROJECT_LEFS) $(PART_FINAL)/abstract/mxe_part.lef --flow flow/mxe_top
	python3 flow/common/pin_list.py $(PART_FINAL)/final/mxe_part.def $(PART_PINS) --check
	python3 flow/common/pin_list.py $(TOP_FINAL)/final/mxe_top.def $(TOP_PINS) --check

scripts-final: part top
	$(MAKE) flat-timing flat-timing-selftest checks-final checks-selftest
	$(MAKE) hold-causes clock-report clock-report-selftest power-groups
	$(MAKE) $(FINAL_NETLISTS) scan-part scan-top scan-selftest xreset-part xreset-top xreset-selftest schedule-selftest
	$(MAKE) -j3 bench-period BENCH_PERIOD=1.0
	$(MAKE) -j3 bench-period BENCH_PERIOD=0.833

signoff-part: part
	$(SIGNOFF) signoff/$(PART_CONFIG).toml --out $(BUILD)/signoff/$(PART_CONFIG)

signoff-top: top signoff-part
	$(SIGNOFF) signoff/$(TOP_CONFIG).toml --out $(BUILD)/signoff/$(TOP_CONFIG)

signoff-grade: signoff-part signoff-top handoff handoff-selftest scripts-final
	@echo "signoff: the sign-off command and the project's scripts ran at both levels of $(TOP_CONFIG)"

# Both grades, the 1.0 GHz grade first
signoff:
	$(MAKE) signoff-grade GRADE=
	$(MAKE) signoff-grade GRADE=1g2
	@echo "signoff: both grades ran"

# POWER BY GROUP OF CELLS
# Each level's sign-off power file split into registers, clock gates, clock
# tree, hold buffers, buffers, logic, macros and fill. The files leave out
# the SRAMs' added power and give the partition instances 0 W at the top,
# so the totals are below the sign-off figures.
POWER_GROUPS := $(BUILD)/power_groups$(GRADE_SUFFIX)
.PHONY: power-groups
power-groups: $(BUILD)/signoff/$(PART_CONFIG)/power/instances.tsv $(BUILD)/signoff/$(TOP_CONFIG)/power/instances.tsv \
              $(PART_FINAL)/final/mxe_part.v $(TOP_FINAL)/final/mxe_top.v scripts/power_groups.py
	mkdir -p $(POWER_GROUPS)
	python3 scripts/power_groups.py $(BUILD)/signoff/$(PART_CONFIG)/power/instances.tsv $(PART_FINAL)/final/mxe_part.v \
	  --csv $(POWER_GROUPS)/mxe_part.csv | tee $(POWER_GROUPS)/mxe_part.txt
	python3 scripts/power_groups.py $(BUILD)/signoff/$(TOP_CONFIG)/power/instances.tsv $(TOP_FINAL)/final/mxe_top.v \
	  --csv $(POWER_GROUPS)/mxe_top.csv | tee $(POWER_GROUPS)/mxe_top.txt

# TOP: DROP SPLIT
# The top's static drop with the resistance of one part of the path from the
# bumps to the partitions taken out at a time, each partition at the power of
# its own sign-off run, for designing the grid. It judges nothing.
drop-split-top: $(TOP)/final/mxe_top.odb flow/mxe_top/drop_split.py flow/mxe_top/drop_split.tcl flow/mxe_top/drop_procs.tcl \
                flow/mxe_top/drop_common.py
	env $(TOP_LAYOUT_ENV) python3 flow/mxe_top/drop_split.py --def $(TOP)/final/mxe_top.def \
	  --power signoff/mxe_top_power.toml --part-report $(BUILD)/signoff/$(PART_CONFIG)/report.json \
	  --script flow/mxe_top/drop_split.tcl --jobs 4

# TOP: DROP ESTIMATE
# Both levels' static drop on the top's floorplan, before the top is placed:
# the partition on its own final grid, fed at the floorplan's feed points,
# and the top at its bump points, each partition drawn as one instance and
# the top's own cells at the floorplan's taps nearest to where the 1.0 GHz
# grade's layout placed them. Once at the power of that grade's sign-off
# runs, to compare with their figures, and once at the 1.2 GHz grade's
# estimate: dynamic power x1.2, the grade's SRAM power, and TT leakage with
# every cell in LVT and 25% of them in SLVT. It judges nothing.
DROP_FLOORPLAN ?= $(TOP)/floorplan
DROP           ?= $(BUILD)/drop_estimate
.PHONY: drop-estimate
drop-estimate: flow/mxe_top/drop_estimate.py flow/mxe_top/drop_estimate.tcl flow/mxe_top/drop_procs.tcl flow/mxe_top/drop_common.py
	test -s $(DROP_FLOORPLAN)/mxe_top.odb
	mkdir -p $(DROP)
	env TOP_DB=$(DROP_FLOORPLAN)/mxe_top.odb SOURCES=$(DROP)/bumps.toml BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
	  $(LAYOUT) flow/mxe_top/power_sources.tcl 2>&1 | tee $(DROP)/bumps.log
	env TOP_DB=$(DROP_FLOORPLAN)/mxe_top.odb SOURCES=$(DROP)/feeds.toml \
	  $(LAYOUT) flow/mxe_part/power_sources.tcl 2>&1 | tee $(DROP)/feeds.log
	env $(TOP_LAYOUT_ENV) python3 flow/mxe_top/drop_estimate.py --top-floorplan $(DROP_FLOORPLAN)/mxe_top.def \
	  --bumps $(DROP)/bumps.toml --feeds $(DROP)/feeds.toml \
	  --part-def $(BUILD)/mxe_part/final/mxe_part.def --top-def $(BUILD)/mxe_top/final/mxe_top.def \
	  --part-report $(BUILD)/signoff/mxe_part/report.json --top-report $(BUILD)/signoff/mxe_top/report.json \
	  --part-instances $(BUILD)/signoff/mxe_part/power/instances.tsv \
	  --top-instances $(BUILD)/signoff/mxe_top/power/instances.tsv \
	  --base-limits signoff/mxe_part.limits.toml --grade-limits signoff/mxe_part_1g2.limits.toml \
	  --lib $(call cell_libs,TT,LVT SLVT) --scale 1.2 --slvt 0.25 \
	  --script flow/mxe_top/drop_estimate.tcl --out $(DROP) --jobs 4 2>&1 | tee $(DROP)/drop_estimate.log

# LAYOUT PICTURES
# The small picture of the final top that the README shows, and the
# partition's beside it for the hand-off notes. GRADE=1g2 draws the 1.2 GHz
# grade's top as runs/images/mxe_top_1g2.png.
runs/images/mxe_part.png: $(PART_FINAL)/final/mxe_part.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
	  DEF=$(PART_FINAL)/final/mxe_part.def IMAGE=$@ IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl

runs/images/mxe_top$(GRADE_SUFFIX).png: $(TOP_FINAL)/final/mxe_top.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(PART_FINAL)/abstract/mxe_part.lef" \
	  DEF=$(TOP_FINAL)/final/mxe_top.def IMAGE=$@ IMAGE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl

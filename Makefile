SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD   ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk
include flow/platform.mk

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
PART_SDC        ?= $(CONSTRAINTS_DIR)/mxe_part_flow.sdc
PART_VIEWS_SDC  ?= $(CONSTRAINTS_DIR)/mxe_part_views.sdc
TOP_SDC         ?= $(CONSTRAINTS_DIR)/mxe_top_flow.sdc
# Each mode's file sources the level's common constraints.
PART_SDC_FILES   = $(PART_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_part.sdc)
TOP_SDC_FILES    = $(TOP_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_top.sdc)
SDC_HELPER_DIR  ?= /opt/signoff

# KIT VIEWS
LIB_DIR       = $(KIT_DIR)/lib/NLDM
THRESHOLDS    = RVT LVT
cell_libs     = $(foreach vt,$(THRESHOLDS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  SEQ_$(vt)_$(1)_nldm_220123.lib))
TECH_LEF      = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,$(THRESHOLDS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SRAMS         = fakeram7_128x64 fakeram7_256x32
SRAM_LEFS     = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef)
SRAM_LIBS     = $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)

# DFFHQx4 has no scan twin, so only DFFHQN flops are mapped and swapped later.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

PART := $(BUILD)/mxe_part
TOP  := $(BUILD)/mxe_top

# Shared by every layout run
LAYOUT_ENV = KIT_DIR=$(KIT_DIR) FLOW_DIR=flow THREADS=$(THREADS) \
             TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEFS="$(SRAM_LEFS)" \
             SS_LIBS="$(call cell_libs,SS) $(SRAM_LIBS)" FF_LIBS="$(call cell_libs,FF) $(SRAM_LIBS)" \
             TT_LIBS="$(call cell_libs,TT) $(SRAM_LIBS)" \
             DONT_USE="$(DONT_USE)"

synth_env = SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) \
            SYNTH_LIBS="$(call cell_libs,SS) $(SRAM_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
            SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
            SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

.PHONY: all platform synth-part floorplan-part place-part abstract-part \
        synth-top floorplan-top place-top part top clean-part clean-top
all: part top
part: place-part abstract-part
top: place-top

platform: $(KIT_DIR)/.copied

# PARTITION: SYNTHESIS
synth-part: $(PART)/synth/mxe_part.v

$(PART)/synth/inputs.sha: $(RTL_FILES) $(PART_SDC_FILES) tools/synth.tcl $(KIT_DIR)/.copied FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(DONT_USE) $(THRESHOLDS) $(SYNTH_VERSION))

$(PART)/synth/mxe_part.v: $(PART)/synth/inputs.sha
	env $(call synth_env,mxe_part) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(PART_SDC) \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

# PARTITION: FLOORPLAN
PART_FLOORPLAN_SCRIPTS = flow/mxe_part/floorplan.tcl flow/mxe_part/pins.tcl flow/mxe_part/pdn.tcl \
                         flow/common/kit.tcl flow/common/scan.tcl flow/common/stage.tcl flow/common/report.tcl
floorplan-part: $(PART)/floorplan/mxe_part.odb

$(PART)/floorplan/inputs.sha: $(PART)/synth/mxe_part.v $(PART_SDC_FILES) $(PART_FLOORPLAN_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/floorplan/mxe_part.odb: $(PART)/floorplan/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) NETLIST=$(PART)/synth/mxe_part.v SDC=$(PART_SDC) \
	  $(LAYOUT) flow/mxe_part/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# PARTITION: PLACEMENT
PART_PLACE_SCRIPTS = flow/mxe_part/place.tcl flow/mxe_part/scan.tcl flow/common/kit.tcl \
                     flow/common/scan.tcl flow/common/stage.tcl flow/common/report.tcl
place-part: $(PART)/place/mxe_part.odb $(PART)/place/mxe_part.png

$(PART)/place/inputs.sha: $(PART)/floorplan/mxe_part.odb $(PART_SDC_FILES) $(PART_PLACE_SCRIPTS) FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/place/mxe_part.odb: $(PART)/place/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/floorplan/mxe_part.odb SDC=$(PART_SDC) \
	  $(LAYOUT) flow/mxe_part/place.tcl 2>&1 | tee $(@D)/place.log

$(PART)/place/mxe_part.png: $(PART)/place/mxe_part.odb flow/common/picture.tcl
	env KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS)" DEF=$(PART)/place/mxe_part.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl 2>&1 | tee $(@D)/picture.log

# PARTITION: ABSTRACT
# One corner a session, so that each view carries only its own corner's delays.
abstract-part: $(PART)/abstract/mxe_part.lef $(PART)/abstract/mxe_part_ss.lib $(PART)/abstract/mxe_part_ff.lib \
               $(PART)/abstract/mxe_part_tt.lib

$(PART)/abstract/inputs.sha: $(PART)/place/mxe_part.odb $(PART_VIEWS_SDC) $(wildcard $(CONSTRAINTS_DIR)/mxe_part.sdc) \
                             flow/mxe_part/abstract.tcl flow/common/kit.tcl flow/common/stage.tcl FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PART)/abstract/mxe_part_%.lib: $(PART)/abstract/inputs.sha
	env $(LAYOUT_ENV) DESIGN=mxe_part STAGE_DIR=$(@D) PREVIOUS_DB=$(PART)/place/mxe_part.odb SDC=$(PART_VIEWS_SDC) CORNER=$* \
	  $(LAYOUT) flow/mxe_part/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

$(PART)/abstract/mxe_part.lef: $(PART)/abstract/mxe_part_ss.lib
	test -s $@

# TOP: SYNTHESIS
# The partition stays a black box, timed by its abstract.
synth-top: $(TOP)/synth/mxe_top.v

$(TOP)/synth/inputs.sha: $(TOP_RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl $(PART)/abstract/mxe_part_ss.lib \
                         $(PART)/abstract/mxe_part.lef FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(DONT_USE) $(THRESHOLDS) $(SYNTH_VERSION))

$(TOP)/synth/mxe_top.v: $(TOP)/synth/inputs.sha
	env $(call synth_env,mxe_top) SYNTH_FILES="$(TOP_RTL_FILES)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=mxe_part \
	  SYNTH_EXTRA_LIBS=$(PART)/abstract/mxe_part_ss.lib \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

# TOP: FLOORPLAN
TOP_LAYOUT_ENV = $(LAYOUT_ENV) DESIGN=mxe_top PART_LEF=$(PART)/abstract/mxe_part.lef \
                 PART_SS_LIB=$(PART)/abstract/mxe_part_ss.lib PART_FF_LIB=$(PART)/abstract/mxe_part_ff.lib
TOP_FLOORPLAN_SCRIPTS = flow/mxe_top/floorplan.tcl flow/mxe_top/pins.tcl flow/mxe_top/pdn.tcl \
                        flow/common/kit.tcl flow/common/scan.tcl flow/common/stage.tcl flow/common/report.tcl
floorplan-top: $(TOP)/floorplan/mxe_top.odb

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/mxe_top.v $(TOP_SDC_FILES) $(TOP_FLOORPLAN_SCRIPTS) \
                             $(PART)/abstract/mxe_part.lef $(PART)/abstract/mxe_part_ss.lib FORCE
	$(call record_inputs,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(TOP)/floorplan/mxe_top.odb: $(TOP)/floorplan/inputs.sha
	env $(TOP_LAYOUT_ENV) STAGE_DIR=$(@D) NETLIST=$(TOP)/synth/mxe_top.v SDC=$(TOP_SDC) \
	  $(LAYOUT) flow/mxe_top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# TOP: PLACEMENT
TOP_PLACE_SCRIPTS = flow/mxe_top/place.tcl flow/mxe_top/scan.tcl flow/common/kit.tcl \
                    flow/common/scan.tcl flow/common/stage.tcl flow/common/report.tcl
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

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

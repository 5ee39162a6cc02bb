# Hakone-CORR build

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD := build
TILE := corr_tile
TOP := hakone_corr

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

# RTL from each level's design file, else every file in rtl/
design_file_$(TILE) := designs/$(TILE).json
design_file_$(TOP) := design.json
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(if $(wildcard $(design_file_$(1))),$(call json_files,$(design_file_$(1))),$(wildcard rtl/*.sv))
RTL_$(TILE) = $(call rtl_files,$(TILE))
RTL_$(TOP) = $(call rtl_files,$(TOP))

# functional constraints, and every file that they source
SDC_$(TILE) ?= constraints/$(TILE).func.sdc
SDC_$(TOP) ?= constraints/$(TOP).func.sdc
sdc_files = $(SDC_$(1)) $(filter-out $(SDC_$(1)),$(wildcard constraints/$(1).*.sdc))

# the tile's views; the top is placed against the abstract and the slow and
# fast models, and sign-off also reads the typical one
VIEWS_$(TOP) := $(BUILD)/$(TILE)/views/$(TILE).lef \
  $(BUILD)/$(TILE)/views/$(TILE)_slow.lib \
  $(BUILD)/$(TILE)/views/$(TILE)_fast.lib
TILE_VIEWS := $(VIEWS_$(TOP)) $(BUILD)/$(TILE)/views/$(TILE)_typ.lib

LIBRARY := flow/lib/kit.tcl flow/lib/load.tcl flow/lib/scan.tcl
stage_env = FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* FLOW_SDC=$(SDC_$*)
openroad_run = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/$(1).tcl \
  > $(BUILD)/$*/logs/$(1).log 2>&1 || { tail -n 4 $(BUILD)/$*/logs/$(1).log; exit 1; }

.PHONY: all ci ci-$(TILE) ci-$(TOP) synth floorplan place views images FORCE
all: place views images
synth: $(BUILD)/$(TILE)/synth.v $(BUILD)/$(TOP)/synth.v
floorplan: $(BUILD)/$(TILE)/floorplan.odb $(BUILD)/$(TOP)/floorplan.odb
place: $(BUILD)/$(TILE)/place.odb $(BUILD)/$(TOP)/place.odb
views: $(TILE_VIEWS)
images: $(BUILD)/$(TILE)/reports/place.png $(BUILD)/$(TOP)/reports/place.png

# CI stops after global placement of the tile, the main partition
ci: ci-$(TILE)
ci-$(TILE): $(BUILD)/$(TILE)/gpl.odb
ci-$(TOP): $(BUILD)/$(TOP)/gpl.odb

# Each stage reruns when the content of its inputs or its settings change.
# stamp.sh rewrites the hash file only then, so file dates never count.
$(BUILD)/%/synth.inputs.sha: $$(RTL_$$*) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/abc_delay.script flow/lib/abc_area.script flow/%/setup.tcl FORCE
	@test -n "$(RTL_$*)" || { echo "synth: no RTL files for $*" >&2; exit 1; }
	@STAMP_SETTINGS="$(RTL_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/floorplan.inputs.sha: $(BUILD)/%/synth.v $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/floorplan.tcl $(LIBRARY) flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/place.inputs.sha: $(BUILD)/%/floorplan.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/place.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*) threads $(THREADS)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/gpl.inputs.sha: $(BUILD)/%/floorplan.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/gpl.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*) threads $(THREADS)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/views.inputs.sha: $(BUILD)/%/place.odb $$(call sdc_files,$$*) flow/lib/views.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/image.inputs.sha: $(BUILD)/%/place.odb flow/lib/image.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

# synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs.sha
	@mkdir -p $(BUILD)/$*/logs
	@echo "synth: $*"
	FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* FLOW_RTL="$(RTL_$*)" $(YOSYS) -q -l $(BUILD)/$*/logs/synth.log -c flow/lib/synth.tcl
	@sed -n '/Chip area/p' $(BUILD)/$*/reports/synth_stat_unbuffered.txt
	@awk '/ cells$$/ {print "synth: " $$1 " cells without buffers"; exit}' $(BUILD)/$*/reports/synth_stat_unbuffered.txt

# floorplan, scan flops and power grid
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs.sha
	@mkdir -p $(BUILD)/$*/logs
	@echo "floorplan: $*"
	$(stage_env) $(call openroad_run,floorplan)
	@grep -E '^floorplan:' $(BUILD)/$*/logs/floorplan.log

# placement with repair and timing reports
$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs.sha
	@echo "place: $*"
	$(stage_env) $(call openroad_run,place)
	@grep -E '^place:' $(BUILD)/$*/logs/place.log

# CI checks after global placement
$(BUILD)/%/gpl.odb: $(BUILD)/%/gpl.inputs.sha
	@echo "gpl: $*"
	$(stage_env) $(call openroad_run,gpl)
	@grep -E '^gpl:' $(BUILD)/$*/logs/gpl.log

# abstract and timing views of the tile, one session each
$(TILE_VIEWS) &: $(BUILD)/$(TILE)/views.inputs.sha
	@echo "views: $(TILE)"
	@mkdir -p $(BUILD)/$(TILE)/views
	@for view in lef slow typ fast; do \
	  log=$(BUILD)/$(TILE)/logs/views_$$view.log; \
	  FLOW_BLOCK=$(TILE) FLOW_OUT=$(BUILD)/$(TILE) FLOW_SDC=$(SDC_$(TILE)) FLOW_VIEW=$$view \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/views.tcl > $$log 2>&1 || { tail -n 4 $$log; exit 1; }; \
	  grep -E '^views:' $$log; \
	done

# layout picture, from a GUI session drawn off screen
$(BUILD)/%/reports/place.png: $(BUILD)/%/image.inputs.sha
	@echo "image: $*"
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* \
	  $(OPENROAD) -no_init -no_splash -gui -threads $(THREADS) flow/lib/image.tcl \
	  > $(BUILD)/$*/logs/image.log 2>&1 || { tail -n 4 $(BUILD)/$*/logs/image.log; exit 1; }
	@grep -E '^image:' $(BUILD)/$*/logs/image.log

clean-%:
	rm -rf $(BUILD)/$*

FORCE:

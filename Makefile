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

# RTL files of each level
design_file_$(TILE) := designs/$(TILE).json
design_file_$(TOP) := design.json
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(if $(wildcard $(design_file_$(1))),$(call json_files,$(design_file_$(1))),$(wildcard rtl/*.sv))
RTL_$(TILE) = $(call rtl_files,$(TILE))
RTL_$(TOP) = $(call rtl_files,$(TOP))

# constraints of every mode
SDC_$(TILE) ?= constraints/$(TILE).func.sdc
SDC_$(TOP) ?= constraints/$(TOP).func.sdc
sdc_files = $(SDC_$(1)) $(filter-out $(SDC_$(1)),$(wildcard constraints/$(1).*.sdc))

# abstract and timing views
CORNERS := slow typ fast
level_views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
TILE_VIEWS := $(call level_views,$(TILE))
TOP_VIEWS := $(call level_views,$(TOP))

# top uses the tile's views
VIEWS_$(TOP) := $(TILE_VIEWS)
GDS_$(TOP) := $(BUILD)/$(TILE)/final.gds

# hand-off files and manifest
MODES := func shift
handoff_files = $(addprefix $(BUILD)/$(1)/handoff/$(1),.gds .lef .v \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(MODES),.$(mode).sdc))
handoff_manifest = $(BUILD)/$(1)/handoff/$(1).manifest

# run name for the manifest
MAKE_RUN := $(shell date -u +%Y-%m-%dT%H:%M:%SZ)-$(shell echo $$PPID)
MAKE_COMMAND := make $(or $(MAKECMDGOALS),all)
note_run = printf '%s\t%s\t%s\n' '$(MAKE_RUN)' '$(MAKE_COMMAND)' '$(notdir $@)' >> $(BUILD)/$(1)/logs/handoff_runs.tsv
STA ?= sta

# flow library and stage commands
LIBRARY := flow/lib/kit.tcl flow/lib/load.tcl flow/lib/scan.tcl flow/lib/report.tcl \
  flow/lib/ties.tcl flow/lib/scan_enable.tcl flow/lib/spares.tcl
stage_env = FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* FLOW_SDC=$(SDC_$*)
openroad_run = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/$(1).tcl \
  > $(BUILD)/$*/logs/$(1).log 2>&1 || { tail -n 4 $(BUILD)/$*/logs/$(1).log; exit 1; }

# stage targets
.PHONY: all ci ci-$(TILE) ci-$(TOP) synth floorplan place cts grt route final gds views images images-routed handoff signoff FORCE
all: place views images
synth: $(BUILD)/$(TILE)/synth.v $(BUILD)/$(TOP)/synth.v
floorplan: $(BUILD)/$(TILE)/floorplan.odb $(BUILD)/$(TOP)/floorplan.odb
place: $(BUILD)/$(TILE)/place.odb $(BUILD)/$(TOP)/place.odb
cts: $(BUILD)/$(TILE)/cts.odb $(BUILD)/$(TOP)/cts.odb
grt: $(BUILD)/$(TILE)/grt.odb $(BUILD)/$(TOP)/grt.odb
route: $(BUILD)/$(TILE)/route.odb $(BUILD)/$(TOP)/route.odb
final: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TOP)/final.odb
gds: $(BUILD)/$(TILE)/final.gds $(BUILD)/$(TOP)/final.gds
views: $(TILE_VIEWS)
images: $(BUILD)/$(TILE)/reports/place.png $(BUILD)/$(TOP)/reports/place.png
images-routed: $(BUILD)/$(TILE)/reports/final.png $(BUILD)/$(TOP)/reports/final.png
handoff: $(call handoff_manifest,$(TILE)) $(call handoff_manifest,$(TOP))

# Sign off both levels, recording figures in runs/signoff.csv, then run the
# project's own checks on their outputs and on the RTL. Every step runs, and
# the target fails at the end if any step failed.
signoff: handoff images-routed
	@failed=0; \
	signoff run signoff/$(TILE).toml --record --out $(BUILD)/signoff/$(TILE) || failed=1; \
	signoff run signoff/$(TOP).toml --record --out $(BUILD)/signoff/$(TOP) || failed=1; \
	for level in $(TILE) $(TOP); do \
	  FP_BLOCK=$$level FP_ODB=$(BUILD)/$$level/final.odb FP_START_ODB=$(BUILD)/$$level/floorplan.odb \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/floorplan/check_floorplan.tcl || failed=1; \
	  tests/scan/run.sh $$level || failed=1; \
	  tests/antenna/run.sh --level $$level --threads $(THREADS) || failed=1; \
	done; \
	tests/xprop/run.sh || failed=1; \
	tests/reset_edges/run.sh || failed=1; \
	tests/flat_timing/run.sh || failed=1; \
	tests/clock/run.sh || failed=1; \
	exit $$failed

# CI through global placement
ci: ci-$(TILE)
ci-$(TILE): $(BUILD)/$(TILE)/gpl.odb
ci-$(TOP): $(BUILD)/$(TOP)/gpl.odb

# Rerun a stage when its inputs' content or settings change. stamp.sh
# rewrites the hash file only then, so file dates never count.
$(BUILD)/%/synth.inputs.sha: $$(RTL_$$*) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/abc_delay.script flow/lib/abc_area.script flow/%/setup.tcl FORCE
	@test -n "$(RTL_$*)" || { echo "synth: no RTL files for $*" >&2; exit 1; }
	@STAMP_SETTINGS="$(RTL_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/floorplan.inputs.sha: $(BUILD)/%/synth.v $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/floorplan.tcl $(LIBRARY) flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/place.inputs.sha: $(BUILD)/%/floorplan.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/place.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*) threads $(THREADS)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/gpl.inputs.sha: $(BUILD)/%/floorplan.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/gpl.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*) threads $(THREADS)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/cts.inputs.sha: $(BUILD)/%/place.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/cts.tcl $(LIBRARY) flow/%/setup.tcl flow/%/clock.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*) threads $(THREADS)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/grt.inputs.sha: $(BUILD)/%/cts.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/grt.tcl flow/lib/diodes.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*) threads $(THREADS)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/route.inputs.sha: $(BUILD)/%/grt.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/route.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/eco.inputs.sha: $(BUILD)/%/route.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/eco.tcl flow/lib/diodes.tcl $(LIBRARY) flow/%/setup.tcl flow/%/eco.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/final.inputs.sha: $(BUILD)/%/eco.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/final.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/gds.inputs.sha: $(BUILD)/%/final.odb $$(VIEWS_$$*) $$(GDS_$$*) flow/lib/gds.tcl flow/lib/gds.py flow/lib/kit.tcl flow/%/setup.tcl FORCE
	@flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/views.inputs.sha: $(BUILD)/%/final.odb $$(call sdc_files,$$*) $$(VIEWS_$$*) flow/lib/views.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@STAMP_SETTINGS="$(SDC_$*)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/sdc.inputs.sha: $(BUILD)/%/final.odb $(foreach corner,$(CORNERS),$(BUILD)/%/final_$(corner).spef) $$(wildcard constraints/$$*.*.sdc) $$(VIEWS_$$*) flow/lib/sdc.tcl tests/handoff/check_sdc.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/image.inputs.sha: $(BUILD)/%/place.odb flow/lib/image.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(BUILD)/%/final_image.inputs.sha: $(BUILD)/%/final.odb flow/lib/image.tcl $(LIBRARY) flow/%/setup.tcl FORCE
	@flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

# synthesize a level
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs.sha
	@mkdir -p $(BUILD)/$*/logs
	@echo "synth: $*"
	FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* FLOW_RTL="$(RTL_$*)" $(YOSYS) -q -l $(BUILD)/$*/logs/synth.log -c flow/lib/synth.tcl
	@sed -n '/Chip area/p' $(BUILD)/$*/reports/synth_stat_unbuffered.txt
	@awk '/ cells$$/ {print "synth: " $$1 " cells without buffers"; exit}' $(BUILD)/$*/reports/synth_stat_unbuffered.txt

# floorplan, scan and grid
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs.sha
	@mkdir -p $(BUILD)/$*/logs
	@echo "floorplan: $*"
	$(stage_env) $(call openroad_run,floorplan)
	@grep -E '^floorplan:' $(BUILD)/$*/logs/floorplan.log

# place and repair
$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs.sha
	@echo "place: $*"
	$(stage_env) $(call openroad_run,place)
	@grep -E '^place:' $(BUILD)/$*/logs/place.log

# CI checks after global placement
$(BUILD)/%/gpl.odb: $(BUILD)/%/gpl.inputs.sha
	@echo "gpl: $*"
	$(stage_env) $(call openroad_run,gpl)
	@grep -E '^gpl:' $(BUILD)/$*/logs/gpl.log

# clock tree and repair
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs.sha
	@echo "cts: $*"
	$(stage_env) $(call openroad_run,cts)
	@grep -E '^cts: (setup|hold|cells|clock_clk_slow)' $(BUILD)/$*/logs/cts.log

# global route and repair
$(BUILD)/%/grt.odb: $(BUILD)/%/grt.inputs.sha
	@echo "grt: $*"
	$(stage_env) $(call openroad_run,grt)
	@grep -E '^grt: (setup|hold|cells|block)|^\[INFO GRT-0096\]|Total ' $(BUILD)/$*/logs/grt.log | tail -n 12

# detailed route, antennas and fill
$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs.sha
	@echo "route: $*"
	$(stage_env) $(call openroad_run,route)
	@grep -E '^route: (setup|hold|router|antenna|cells)' $(BUILD)/$*/logs/route.log

# scripted ECO edits
$(BUILD)/%/eco.odb: $(BUILD)/%/eco.inputs.sha
	@echo "eco: $*"
	$(stage_env) $(call openroad_run,eco)
	@grep -E '^eco:' $(BUILD)/$*/logs/eco.log

# write the final database
$(BUILD)/%/final.odb: $(BUILD)/%/final.inputs.sha
	@echo "final: $*"
	$(stage_env) $(call openroad_run,final)
	@grep -E '^final: (setup|hold|cells|clock_clk_slow)' $(BUILD)/$*/logs/final.log

$(BUILD)/%/final.def $(BUILD)/%/final.v $(foreach corner,$(CORNERS),$(BUILD)/%/final_$(corner).spef): $(BUILD)/%/final.odb
	@test -f $@

# merge layouts into GDS
$(BUILD)/%/final.gds: $(BUILD)/%/gds.inputs.sha
	@echo "gds: $*"
	FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* tclsh flow/lib/gds.tcl > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -n 4 $(BUILD)/$*/logs/gds.log; exit 1; }
	@grep -E 'written' $(BUILD)/$*/logs/gds.log

# views, one session each
define views_rule
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_manifest,$(1))

$(call level_views,$(1)) &: $(BUILD)/$(1)/views.inputs.sha
	@echo "views: $(1)"
	@mkdir -p $(BUILD)/$(1)/views
	@for view in lef $(CORNERS); do \
	  log=$(BUILD)/$(1)/logs/views_$$$$view.log; \
	  FLOW_BLOCK=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_SDC=$(SDC_$(1)) FLOW_VIEW=$$$$view \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/views.tcl > $$$$log 2>&1 || { tail -n 4 $$$$log; exit 1; }; \
	  grep -E '^views:' $$$$log; \
	done

# Write each mode's constraints flat, then read them with sta alone from an
# empty folder, which fails on anything that needs this checkout.
$(BUILD)/$(1)/handoff/$(1).%.sdc: $(BUILD)/$(1)/sdc.inputs.sha $(BUILD)/$(1)/handoff/$(1).v
	@mkdir -p $(BUILD)/$(1)/handoff
	@echo "sdc: $(1) $$*"
	FLOW_BLOCK=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_MODE=$$* \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/sdc.tcl > $(BUILD)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || { tail -n 4 $(BUILD)/$(1)/logs/sdc_$$*.log; exit 1; }
	@grep -E '^sdc:' $(BUILD)/$(1)/logs/sdc_$$*.log
	SDC_LEVEL=$(1) SDC_FILE=$$@ SDC_NETLIST=$(BUILD)/$(1)/handoff/$(1).v SDC_VIEWS=$(BUILD) \
	  $(STA) -no_init -exit tests/handoff/check_sdc.tcl > $(BUILD)/$(1)/logs/sdc_check_$$*.log 2>&1 \
	  || { grep -E '^(FAIL|sdc check)' $(BUILD)/$(1)/logs/sdc_check_$$*.log; exit 1; }
	@grep -E '^sdc check:' $(BUILD)/$(1)/logs/sdc_check_$$*.log
	@$$(call note_run,$(1))

$(BUILD)/$(1)/handoff/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D) && cp $$< $$@ && $$(call note_run,$(1))
$(BUILD)/$(1)/handoff/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@ && $$(call note_run,$(1))
$(BUILD)/$(1)/handoff/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@ && $$(call note_run,$(1))
$(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D) && cp $$< $$@ && $$(call note_run,$(1))
$(BUILD)/$(1)/handoff/$(1)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(@D) && cp $$< $$@ && $$(call note_run,$(1))

# write the manifest every run
$(call handoff_manifest,$(1)): $(call handoff_files,$(1)) flow/lib/manifest.py FORCE
	python3 flow/lib/manifest.py --level $(1) --runs $(BUILD)/$(1)/logs/handoff_runs.tsv \
	  --run '$(MAKE_RUN)' --command '$(MAKE_COMMAND)' $$@ $(call handoff_files,$(1))
endef
$(foreach level,$(TILE) $(TOP),$(eval $(call views_rule,$(level))))

# draw the layout off screen
$(BUILD)/%/reports/place.png: $(BUILD)/%/image.inputs.sha
	@echo "image: $*"
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* \
	  $(OPENROAD) -no_init -no_splash -gui -threads $(THREADS) flow/lib/image.tcl \
	  > $(BUILD)/$*/logs/image.log 2>&1 || { tail -n 4 $(BUILD)/$*/logs/image.log; exit 1; }
	@grep -E '^image:' $(BUILD)/$*/logs/image.log

$(BUILD)/%/reports/final.png: $(BUILD)/%/final_image.inputs.sha
	@echo "image: $* routed"
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$* FLOW_OUT=$(BUILD)/$* FLOW_STAGE=final \
	  $(OPENROAD) -no_init -no_splash -gui -threads $(THREADS) flow/lib/image.tcl \
	  > $(BUILD)/$*/logs/final_image.log 2>&1 || { tail -n 4 $(BUILD)/$*/logs/final_image.log; exit 1; }
	@grep -E '^image:' $(BUILD)/$*/logs/final_image.log

clean-%:
	rm -rf $(BUILD)/$*

FORCE:

# Harare-LPM build

BANKS ?= 6
DIE_STEPS ?= 61 49
THREADS ?= 4

BUILD := build
FLOW_DIR ?= $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/harare_lpm.v
SDC ?= constraints/func.sdc
LIBERTY_DIR ?= $(BUILD)/grade/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export BANKS DIE_STEPS THREADS FLOW_DIR NETLIST SDC LIBERTY_DIR

OPENROAD := openroad -no_init -no_splash -exit
PYTHON := python3

include tools/synth.mk
include tools/pnr.mk

.PHONY: flow floorplan pdn place check-floorplan picture test-checks clean-flow FORCE

flow: place picture check-floorplan

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb

# Stage inputs
# Each stage reruns only when the checksums of its inputs change, the previous stage's included.
FLOW_COMMON := flow/settings.tcl flow/open.tcl tools/pnr.mk
$(FLOW_DIR)/floorplan.sum: flow/floorplan.tcl flow/reserved_tracks.tcl $(FLOW_COMMON) $(NETLIST) \
  $(wildcard constraints/*.sdc) FORCE | grade
$(FLOW_DIR)/pdn.sum: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.sum FORCE
$(FLOW_DIR)/taps.sum: flow/taps.tcl $(FLOW_COMMON) $(FLOW_DIR)/pdn.sum FORCE
$(FLOW_DIR)/scan_swap.sum: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/taps.sum FORCE
$(FLOW_DIR)/global_place.sum: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.sum FORCE
$(FLOW_DIR)/scan_stitch.sum: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/global_place.sum FORCE
$(FLOW_DIR)/placed.sum: flow/place.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.sum FORCE

# Rewrite a checksum file only when its content changes
$(FLOW_DIR)/%.sum:
	@mkdir -p $(@D)
	@{ echo "BANKS=$(BANKS) DIE_STEPS=$(DIE_STEPS) NETLIST=$(NETLIST) SDC=$(SDC) LIBERTY_DIR=$(LIBERTY_DIR)"; \
	  sha1sum $(filter-out FORCE,$^); \
	  if [ $* = floorplan ]; then sha1sum $(LIBERTY_DIR)/*_SS_*; fi; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $* changed"; fi

# Stages
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	tclsh flow/reserved_tracks.tcl
	$(call pnr_run,floorplan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum | $(FLOW_DIR)/floorplan.odb
	$(call pnr_run,pdn)
	$(PYTHON) checks/reserved_tracks.py $(FLOW_DIR)/pdn.def --lef $(TECH_LEF) \
	  --tracks $(FLOW_DIR)/reserved_m7_tracks.txt

$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/taps.sum | $(FLOW_DIR)/pdn.odb
	$(call pnr_run,taps)

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.sum | $(FLOW_DIR)/taps.odb
	$(call pnr_run,scan_swap)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.sum | $(FLOW_DIR)/scan_swap.odb
	$(call pnr_run,global_place)

$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.sum | $(FLOW_DIR)/global_place.odb
	$(call pnr_run,scan_stitch)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.sum | $(FLOW_DIR)/scan_stitch.odb
	$(call pnr_run,place)
	@cat $(FLOW_DIR)/reports/place.rpt

# Picture of the placed layout
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Floorplan, scan and reserved-track checks of the placed design
check-floorplan: $(FLOW_DIR)/placed.odb
	$(OPENROAD) checks/floorplan.tcl
	$(PYTHON) checks/reserved_tracks.py $(FLOW_DIR)/placed.def --lef $(TECH_LEF) \
	  --tracks $(FLOW_DIR)/reserved_m7_tracks.txt

# Show that each check fails on its bad input
test-checks:
	@echo "test-checks: reserved tracks, clean case"
	$(PYTHON) checks/reserved_tracks.py tests/cases/reserved_tracks_clean.def --lef $(TECH_LEF)
	@echo "test-checks: reserved tracks, shapes on reserved tracks"
	@if $(PYTHON) checks/reserved_tracks.py tests/cases/reserved_tracks_bad.def --lef $(TECH_LEF); then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: floorplan, bad case"
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CHAINS=tests/cases/floorplan_bad_chains.txt \
	  $(OPENROAD) checks/floorplan.tcl; then echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: PASS, both checks fail on their bad inputs"

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

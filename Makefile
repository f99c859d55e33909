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
# A file of pins to copy in place of the floorplan's own pin placement
PIN_FILE ?=
export BANKS DIE_STEPS THREADS FLOW_DIR NETLIST SDC LIBERTY_DIR PIN_FILE

OPENROAD := openroad -no_init -no_splash -exit
STA := sta -no_init -no_splash -threads 2 -exit
PYTHON := python3

# Older releases' sources, given back in copies
# rtl/, tb/ and design.json hold release 2.0. Patches in eco/release_1_2 give release 1.2's RTL, testbench and
# design.json back in RELEASE_1_2_SRC, and patches in eco/release_1_0 take that copy on to
# release 1.0 in RELEASE_1_0_SRC. Each copy's design.json names its own files. Release 1.1 changed no RTL.
RELEASE_1_2_SRC := $(BUILD)/release_1_2
RELEASE_1_0_SRC := $(BUILD)/release_1_0

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/eco.mk

KLAYOUT := klayout
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef

.PHONY: flow floorplan pdn place check-floorplan picture test-checks clean-flow FORCE
.PHONY: layout cts route coupling-eco final gds final-picture check-layout

flow: place picture check-floorplan
layout: gds final-picture check-layout

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/routed.odb
coupling-eco: $(FLOW_DIR)/coupling_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Stage inputs
# Each stage reruns only when the checksums of its inputs change, the previous stage's included.
FLOW_COMMON := flow/settings.tcl flow/open.tcl tools/pnr.mk
$(FLOW_DIR)/floorplan.sum: flow/floorplan.tcl flow/reserved_tracks.tcl $(FLOW_COMMON) $(NETLIST) \
  $(wildcard constraints/*.sdc) $(PIN_FILE) FORCE | grade
$(FLOW_DIR)/pdn.sum: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.sum FORCE
$(FLOW_DIR)/taps.sum: flow/taps.tcl $(FLOW_COMMON) $(FLOW_DIR)/pdn.sum FORCE
$(FLOW_DIR)/scan_swap.sum: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/taps.sum FORCE
$(FLOW_DIR)/global_place.sum: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.sum FORCE
$(FLOW_DIR)/scan_stitch.sum: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/global_place.sum FORCE
$(FLOW_DIR)/placed.sum: flow/place.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.sum FORCE
$(FLOW_DIR)/cts.sum: flow/cts.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.sum FORCE
$(FLOW_DIR)/global_route.sum: flow/global_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/cts.sum FORCE
$(FLOW_DIR)/routed.sum: flow/detail_route.tcl $(PNR_HOOKS) $(FLOW_COMMON) $(FLOW_DIR)/global_route.sum FORCE
$(FLOW_DIR)/coupling_eco.sum: flow/coupling_eco.tcl flow/reserved_wires.tcl flow/fold_couplings.py $(ECO_HOOKS) $(FLOW_COMMON) \
  $(FLOW_DIR)/routed.sum FORCE
$(FLOW_DIR)/final.sum: flow/final.tcl $(FLOW_COMMON) $(FLOW_DIR)/coupling_eco.sum FORCE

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

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum | $(FLOW_DIR)/placed.odb
	$(call pnr_run,cts)
	@cat $(FLOW_DIR)/reports/cts.rpt

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.sum | $(FLOW_DIR)/cts.odb
	$(call pnr_run,global_route)
	@cat $(FLOW_DIR)/reports/global_route.rpt

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/routed.sum | $(FLOW_DIR)/global_route.odb
	$(call pnr_run,detail_route)
	@cat $(FLOW_DIR)/reports/route.rpt

$(FLOW_DIR)/coupling_eco.odb: $(FLOW_DIR)/coupling_eco.sum | $(FLOW_DIR)/routed.odb
	$(call pnr_run,coupling_eco)
	@cat $(FLOW_DIR)/reports/coupling_eco.rpt

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum | $(FLOW_DIR)/coupling_eco.odb
	$(call pnr_run,final)
	@cat $(FLOW_DIR)/reports/final.rpt

# Merge the cells' GDS into the routed layout
# The LEFs are named by full path, so the vias resolve wherever the DEF lies.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  -rd "cell_gds=$(CELL_GDS)"

# Picture of the final layout
final-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 \
	  $(OPENROAD) flow/picture.tcl

# Hand-off views for the top: GDS, abstract, timing models at SS and FF, netlist, parasitics and constraints
# Each timing model is written in a session of its own, with only its corner loaded.
VIEWS_DIR ?= $(BUILD)/views
export VIEWS_DIR

# Write the views of a layout: $(call write_views,LAYOUT FOLDER,VIEWS FOLDER,SCRIPT FOLDER)
define write_views
@mkdir -p $(2)/constraints
@rm -f $(2)/constraints/*.sdc
@for view in lef ss ff; do \
  echo "views: $$view"; \
  FLOW_DIR=$(1) VIEWS_DIR=$(2) VIEW=$$view $(PNR) $(PNR_FLAGS) -log $(2)/$$view.log $(3)/views.tcl > /dev/null || \
    { tail -n 20 $(2)/$$view.log; exit 1; }; \
done
@for corner in ss ff; do for mode in func shift; do \
  echo "views: $$mode constraints at $$corner"; \
  FLOW_DIR=$(1) VIEWS_DIR=$(2) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(STA) $(3)/views_reference.tcl \
    > $(2)/reference_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(2)/reference_$${mode}_$$corner.log; exit 1; }; \
  FLOW_DIR=$(1) VIEWS_DIR=$(2) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
    VIEW_REFERENCE_FILE=$(2)/reference_$${mode}_$$corner.txt $(PNR) $(PNR_FLAGS) \
    -log $(2)/sdc_$${mode}_$$corner.log $(3)/views_sdc.tcl > /dev/null || \
    { tail -n 20 $(2)/sdc_$${mode}_$$corner.log; exit 1; }; \
done; done
cp $(1)/final.gds $(2)/harare_lpm.gds
cp $(1)/final.v $(2)/harare_lpm.v
cp $(1)/final.spef $(2)/harare_lpm.spef
cp $(1)/reserved_m7_tracks.txt $(1)/scan_chains.txt $(2)/
$(PYTHON) checks/reserved_tracks.py $(2)/harare_lpm.lef --lef $(TECH_LEF) --tracks $(1)/reserved_m7_tracks.txt
@ls -l $(2)
endef

views: $(FLOW_DIR)/final.gds flow/views.tcl flow/views_sdc.tcl
	$(call write_views,$(FLOW_DIR),$(VIEWS_DIR),flow)

# Hand-off constraints against the block's own, and the timing models against the netlist
check-views:
	tclsh checks/views_constraints.tcl -views $(VIEWS_DIR) -mode func -corner ss
	tclsh checks/views_constraints.tcl -views $(VIEWS_DIR) -mode shift -corner ss
	tclsh checks/views_constraints.tcl -views $(VIEWS_DIR) -mode func -corner ff
	tclsh checks/views_constraints.tcl -views $(VIEWS_DIR) -mode shift -corner ff
	tclsh checks/model_arcs.tcl -views $(VIEWS_DIR)

# Show that the hand-off constraints check fails on a changed budget
test-views-checks:
	@tclsh checks/views_constraints.tcl -views $(VIEWS_DIR) -extra tests/cases/views_constraints_bad.sdc \
	  -work $(BUILD)/views_check_bad > $(BUILD)/views_check_bad.log 2>&1; status=$$?; \
	tail -n 20 $(BUILD)/views_check_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "FAULT slacks differ by more than .*request inputs setup" $(BUILD)/views_check_bad.log; then \
	  echo "test-views-checks: FAIL, the bad case did not fail on its budget"; exit 1; fi

.PHONY: check-views test-views-checks

.PHONY: views

# Picture for the README, a reduced copy of the release 2.0 layout's picture
readme-picture: $(BUILD)/release_2_0/final.png
	convert $< -resize 640x -colors 256 doc/layout.png

.PHONY: readme-picture

# Layout reports of the final design
check-layout: $(FLOW_DIR)/final.odb
	$(PYTHON) checks/clock_trunk.py $(FLOW_DIR)/final.def
	$(PYTHON) checks/reserved_tracks.py $(FLOW_DIR)/final.def --lef $(TECH_LEF) \
	  --tracks $(FLOW_DIR)/reserved_m7_tracks.txt
	$(PYTHON) checks/slvt_share.py $(FLOW_DIR)/final.v
	$(PYTHON) checks/clock_skew.py $(FLOW_DIR)/reports/final_clock.tsv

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
	@echo "test-checks: reserved tracks, clean abstract"
	$(PYTHON) checks/reserved_tracks.py tests/cases/reserved_tracks_clean.lef --lef $(TECH_LEF)
	@echo "test-checks: reserved tracks, abstract with a pin, an obstruction and a via on reserved tracks"
	@if $(PYTHON) checks/reserved_tracks.py tests/cases/reserved_tracks_bad.lef --lef $(TECH_LEF); then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: floorplan, bad case"
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CHAINS=tests/cases/floorplan_bad_chains.txt \
	  $(OPENROAD) checks/floorplan.tcl; then echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: clock trunk, trunk wire on M2 and M3"
	@if $(PYTHON) checks/clock_trunk.py tests/cases/clock_trunk_bad.def; then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: SLVT share, two of three cells SLVT"
	@if $(PYTHON) checks/slvt_share.py tests/cases/slvt_share_bad.v; then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: clock skew, a port register 41 ps early"
	@if $(PYTHON) checks/clock_skew.py tests/cases/clock_skew_bad.tsv; then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: layout changes, a cell moved and another replaced"
	@if $(PYTHON) checks/def_changes.py tests/cases/clock_trunk_bad.def tests/cases/def_changes_moved.def; then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: abstract pins, a pin moved, a supply shape gone and a pin renamed"
	$(PYTHON) checks/abstract_pins.py tests/cases/abstract_pins_clean.lef tests/cases/abstract_pins_clean.lef
	@if $(PYTHON) checks/abstract_pins.py tests/cases/abstract_pins_clean.lef tests/cases/abstract_pins_bad.lef; then \
	  echo "test-checks: FAIL, the bad case passed"; exit 1; fi
	@echo "test-checks: PASS, every check fails on its bad input"

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Copy the sources and patch them back to release 1.2, and that copy back to release 1.0
# Synthesis of an older release follows a checksum of its copied RTL, so it reruns only when that RTL changes.
# Releases 1.2 and 2.0 share design.json, so release 1.0's patch applies to the working tree's.
$(RELEASE_1_2_SRC)/patched: $(wildcard rtl/* tb/* eco/release_1_2/*.patch) design.json
	@rm -rf $(RELEASE_1_2_SRC) && mkdir -p $(RELEASE_1_2_SRC)
	cp -r rtl tb design.json $(RELEASE_1_2_SRC)/
	@for patch_file in eco/release_1_2/*.patch; do echo "release 1.2: applying $$patch_file"; \
	  patch -s -p1 -d $(RELEASE_1_2_SRC) < $$patch_file || exit 1; done
	@touch $@

$(RELEASE_1_0_SRC)/patched: $(RELEASE_1_2_SRC)/patched $(wildcard eco/release_1_0/*.patch)
	@rm -rf $(RELEASE_1_0_SRC) && mkdir -p $(RELEASE_1_0_SRC)
	cp -r $(RELEASE_1_2_SRC)/rtl $(RELEASE_1_2_SRC)/tb design.json $(RELEASE_1_0_SRC)/
	@for patch_file in eco/release_1_0/*.patch; do echo "release 1.0: applying $$patch_file"; \
	  patch -s -p1 -d $(RELEASE_1_0_SRC) < $$patch_file || exit 1; done
	@touch $@

$(BUILD)/release_%.rtl.sum: $(BUILD)/release_%/patched
	@sha1sum $(BUILD)/release_$*/rtl/* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "release $*: RTL copy changed"; fi

release-1.0-source: $(RELEASE_1_0_SRC)/patched
release-1.2-source: $(RELEASE_1_2_SRC)/patched

.PHONY: release-1.0-source release-1.2-source

# Continuous integration
# The function checks of release 2.0 run beside its layout, and the early check of the placed design beside the
# clock coupling stage; every step runs, and the summary counts the failures. Releases 1.0 to 1.2 are left to their
# own sign-off targets.
CI_DIR := $(BUILD)/ci
SIGNOFF := signoff run signoff/harare_lpm.toml
# Parallel checks in a whole sign-off run (50 min at 8 on 15 cores in run r15)
SIGNOFF_JOBS ?= 8
# The release bars: nothing may stand open in the pending list
SIGNOFF_FLAGS ?= --release
SIGNOFF_2_0 := signoff run signoff/harare_lpm_2_0.toml
SIGNOFF_2_0_SEED ?= 4
RELEASE_2_0_SCAN = SCAN_NETLIST=$(RELEASE_2_0_DIR)/final.v SCAN_CHAINS=$(RELEASE_2_0_DIR)/scan_chains.txt \
  SCAN_DIR=$(RELEASE_2_0_DIR)/scan

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	$(MAKE) -j3 grade
	@( $(SIGNOFF_2_0) --only lock,design,bench,coverage,mutants -j 6 --seed $(SIGNOFF_2_0_SEED) \
	   --out $(CI_DIR)/function > $(CI_DIR)/function.log 2>&1; echo $$? > $(CI_DIR)/function.rc ) &
	@bash checks/ci_steps.sh \
	  "layout:$(MAKE) synth-2.0 && $(MAKE) layout $(RELEASE_2_0_LAYOUT)" \
	  "early:( $(SIGNOFF_2_0) --early $(FLOW_2_0_DIR)/placed.def --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1; \
	    echo \$$? > $(CI_DIR)/early.rc ) &" \
	  "floorplan:$(MAKE) check-floorplan $(RELEASE_2_0_LAYOUT)" \
	  "route-gate:$(PYTHON) checks/route_gate.py $(FLOW_2_0_DIR)/reports/final.rpt signoff/pending" \
	  "clock-coupling:$(MAKE) eco $(RELEASE_2_0_LAYOUT)" \
	  "clock-coupling-route-gate:$(PYTHON) checks/route_gate.py $(RELEASE_2_0_DIR)/reports/final.rpt signoff/pending" \
	  "checks-fail-on-bad-input:$(MAKE) test-checks grade-check four-state-bad sync-delay-bad activity-bad gating-bad outcome-bad power-window-bad && $(MAKE) scan-shift-bad $(RELEASE_2_0_SCAN) && ! $(PYTHON) checks/route_gate.py tests/cases/route_gate_bad.rpt signoff/pending" \
	  "four-state:$(MAKE) four-state" \
	  "sync-delay:$(MAKE) sync-delay" \
	  "gating:$(MAKE) gating" \
	  "outcome:$(MAKE) outcome" \
	  "activity:$(MAKE) activity" \
	  "power-window:$(MAKE) power-window-2.0" \
	  "scan-shift:$(MAKE) scan-shift-2.0" \
	  "equivalence:$(MAKE) equiv-2.0" \
	  "early-result:while [ ! -f $(CI_DIR)/early.rc ]; do sleep 10; done; tail -n 30 $(CI_DIR)/early.log; exit \$$(cat $(CI_DIR)/early.rc)" \
	  "function:while [ ! -f $(CI_DIR)/function.rc ]; do sleep 20; done; tail -n 30 $(CI_DIR)/function.log; exit \$$(cat $(CI_DIR)/function.rc)"

# Build release 2.0, its views and release 1.2's for the comparison, run the project's scripts, and run the whole
# sign-off of release 2.0
# Each release's sign-off draws its own mutants and DRC windows: release 1.0 took the first draw, release 1.1 seed
# 2, release 1.2 seed 3 and release 2.0 seed 4. Releases 1.0 to 1.2 are rebuilt too, since release 2.0 keeps
# release 1.2's outline and pins, and their final DEFs are held to their recorded hashes.
signoff: layout-2.0 views-2.0 release-1.2-layout
	$(MAKE) check-floorplan-2.0 four-state sync-delay gating activity power-window-2.0 scan-shift-2.0 \
	  reserved-coupling-2.0 check-views-2.0 abstract-pins-2.0 release-hashes
	$(SIGNOFF_2_0) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --seed $(SIGNOFF_2_0_SEED)

# Record release 2.0's main figures in runs/signoff.csv, for the release run to compare with
# A release run can't record, so this runs first on the same build, with the checks that give the figures.
SIGNOFF_RECORD_CHECKS := bench,size,frozen,placement,routing,power,slack,exceptions,constrained,goals,record

signoff-record: layout-2.0 release-1.2-layout
	$(SIGNOFF_2_0) -j $(SIGNOFF_JOBS) --seed $(SIGNOFF_2_0_SEED) --record --only $(SIGNOFF_RECORD_CHECKS)

# Rebuild releases 1.0 to 1.2 and their views, and hold their final DEFs to the recorded hashes
release-1.2-layout: layout eco eco-1.2 eco-1.2-views

release-hashes: release-1.2-layout
	sha1sum -c eco/release_def_hashes.sha1

# Rebuild release 1.0, apply the release 1.1 and 1.2 ECOs and run the whole sign-off of 1.2
SIGNOFF_ECO := signoff run signoff/harare_lpm_eco.toml
SIGNOFF_ECO_SEED ?= 2
SIGNOFF_1_2 := signoff run signoff/harare_lpm_1_2.toml
SIGNOFF_1_2_SEED ?= 3
RELEASE_1_0_DESIGN := FOUR_STATE_DESIGN=$(RELEASE_1_0_SRC)/design.json
RELEASE_1_2_DESIGN := FOUR_STATE_DESIGN=$(RELEASE_1_2_SRC)/design.json SYNC_DELAY_DESIGN=$(RELEASE_1_2_SRC)/design.json

signoff-1.2: release-1.2-layout eco-source synth-1.2 release-1.2-source
	$(MAKE) check-floorplan check-layout four-state sync-delay eco-1.2-scan-shift eco-1.2-reserved-coupling \
	  eco-1.2-check-views $(RELEASE_1_2_DESIGN)
	$(SIGNOFF_1_2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --seed $(SIGNOFF_1_2_SEED)

signoff-record-1.2: layout eco eco-1.2 synth-1.2 release-1.2-source
	$(SIGNOFF_1_2) -j $(SIGNOFF_JOBS) --seed $(SIGNOFF_1_2_SEED) --record --only $(SIGNOFF_RECORD_CHECKS)

# Rebuild release 1.0, apply the release 1.1 ECO and run the whole sign-off of 1.1
signoff-1.1: layout eco eco-views eco-source
	$(MAKE) check-floorplan check-layout four-state eco-scan-shift eco-reserved-coupling eco-check-views \
	  $(RELEASE_1_0_DESIGN)
	$(SIGNOFF_ECO) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --seed $(SIGNOFF_ECO_SEED)

# Rebuild release 1.0 alone and run its whole sign-off
signoff-1.0: layout views release-1.0-source
	$(MAKE) check-floorplan check-layout four-state scan-shift reserved-coupling $(RELEASE_1_0_DESIGN)
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: ci signoff signoff-record signoff-1.2 signoff-record-1.2 signoff-1.1 signoff-1.0 release-1.2-layout release-hashes

# Timing with the top level's wires on the reserved tracks
# The recipe reads the final stage of COUPLING_LAYOUT as it stands and never rebuilds it, and prints the figures
# before it fails.
COUPLING_DIR ?= $(BUILD)/coupling
COUPLING_SCALE ?= 2
COUPLING_LAYOUT ?= $(FLOW_DIR)
COUPLING_SCRIPT ?= flow/reserved_coupling.tcl
export COUPLING_DIR COUPLING_SCALE

reserved-coupling:
	@mkdir -p $(COUPLING_DIR)
	@echo "reserved-coupling: started, couplings to the top's wires scaled by $(COUPLING_SCALE) for setup"
	@start=$$(date +%s); \
	FLOW_DIR=$(COUPLING_LAYOUT) $(PNR) $(PNR_FLAGS) -log $(COUPLING_DIR)/reserved_coupling.log $(COUPLING_SCRIPT) > /dev/null; \
	status=$$?; \
	if [ -f $(COUPLING_DIR)/reserved_coupling.rpt ]; then cat $(COUPLING_DIR)/reserved_coupling.rpt; \
	else tail -n 20 $(COUPLING_DIR)/reserved_coupling.log; fi; \
	grep -E "^(Error|\[ERROR)" $(COUPLING_DIR)/reserved_coupling.log; \
	echo "reserved-coupling: done in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

.PHONY: reserved-coupling

# Release 1.1: the clock coupling ECO
# The ECO reads the final database of release 1.0, which the stages above still build as they were, and writes its
# own in ECO_DIR, where the flow's final stage then fills it and writes its netlist, parasitics and reports. Release
# 1.0 scripts that release 1.1 changes are patched in a copy, from eco/*.patch.
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_SRC)/flow
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
export ECO_START := $(FLOW_DIR)/final.odb

.PHONY: eco eco-source eco-check-layout eco-views eco-check-views eco-scan-shift eco-reserved-coupling

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png eco-check-layout

$(ECO_DIR)/coupling_eco.sum: eco/clock_coupling.tcl eco/crossing_couplings.py flow/reserved_wires.tcl \
  flow/fold_couplings.py $(ECO_HOOKS) tools/eco.mk $(FLOW_COMMON) $(FLOW_DIR)/final.sum FORCE
$(ECO_DIR)/final.sum: flow/final.tcl $(FLOW_COMMON) $(ECO_DIR)/coupling_eco.sum FORCE

$(ECO_DIR)/%.sum:
	@mkdir -p $(@D)
	@{ echo "BANKS=$(BANKS) DIE_STEPS=$(DIE_STEPS) NETLIST=$(NETLIST) SDC=$(SDC) LIBERTY_DIR=$(LIBERTY_DIR)"; \
	  sha1sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco: inputs of $* changed"; fi

$(ECO_DIR)/coupling_eco.odb: $(ECO_DIR)/coupling_eco.sum | $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/reserved_m7_tracks.txt $(FLOW_DIR)/scan_chains.txt $(ECO_DIR)/
	$(call pnr_run_in,$(ECO_DIR),clock_coupling,eco/clock_coupling.tcl)
	@tail -n 8 $(ECO_DIR)/reports/clock_eco.rpt

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sum | $(ECO_DIR)/coupling_eco.odb
	$(call pnr_run_in,$(ECO_DIR),final,flow/final.tcl)
	@cat $(ECO_DIR)/reports/final.rpt

# Release 2.0 runs the flow's reserved-track repair again after the clock repair, with the clock couplings counted
# twice for setup, since the clock repair moves the tree's arrivals and repairs no data path.
ifeq ($(ECO_SETUP_REPAIR),1)
$(ECO_DIR)/setup_eco.sum: flow/coupling_eco.tcl flow/reserved_wires.tcl flow/fold_couplings.py $(ECO_HOOKS) $(FLOW_COMMON) \
  $(ECO_DIR)/coupling_eco.sum FORCE
$(ECO_DIR)/final.sum: $(ECO_DIR)/setup_eco.sum

$(ECO_DIR)/coupling_eco.odb: export CLOCK_ECO_KEEP_TRUNK := 1
$(ECO_DIR)/setup_eco.odb: export COUPLING_ECO_FROM := coupling_eco
$(ECO_DIR)/setup_eco.odb: export COUPLING_ECO_TO := setup_eco
$(ECO_DIR)/setup_eco.odb: export COUPLING_ECO_CLOCK_SCALE := 2
$(ECO_DIR)/setup_eco.odb: export COUPLING_ECO_SPLIT_CLOCKS := 1
$(ECO_DIR)/setup_eco.odb: $(ECO_DIR)/setup_eco.sum | $(ECO_DIR)/coupling_eco.odb
	$(call pnr_run_in,$(ECO_DIR),setup_eco,flow/coupling_eco.tcl)
	@cat $(ECO_DIR)/reports/coupling_eco.rpt

$(ECO_DIR)/final.odb: export FINAL_FROM := setup_eco
$(ECO_DIR)/final.odb: | $(ECO_DIR)/setup_eco.odb
endif

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  -rd "cell_gds=$(CELL_GDS)"

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 \
	  $(OPENROAD) flow/picture.tcl

# Layout reports of the ECO's final design
eco-check-layout: $(ECO_DIR)/final.odb
	$(PYTHON) checks/clock_trunk.py $(ECO_DIR)/final.def
	$(PYTHON) checks/reserved_tracks.py $(ECO_DIR)/final.def --lef $(TECH_LEF) \
	  --tracks $(ECO_DIR)/reserved_m7_tracks.txt
	$(PYTHON) checks/slvt_share.py $(ECO_DIR)/final.v
	$(PYTHON) checks/clock_skew.py $(ECO_DIR)/reports/final_clock.tsv

# Copy the flow's scripts, release 1.0's testbench and design.json, and patch them for release 1.1
# The patches name their files from the project's root.
$(ECO_SRC)/patched: $(wildcard flow/* eco/release_1_1/*.patch) eco/crossing_couplings.py $(RELEASE_1_0_SRC)/patched
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r flow $(RELEASE_1_0_SRC)/tb $(RELEASE_1_0_SRC)/design.json $(ECO_SRC)/
	cp eco/crossing_couplings.py $(ECO_FLOW)/
	@for patch_file in eco/release_1_1/*.patch; do echo "eco: applying $$patch_file"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch_file || exit 1; done
	@touch $@

eco-source: $(ECO_SRC)/patched

# Hand-off views of release 1.1
eco-views: $(ECO_DIR)/final.gds $(ECO_SRC)/patched
	$(call write_views,$(ECO_DIR),$(ECO_VIEWS_DIR),$(ECO_FLOW))

eco-check-views:
	$(MAKE) check-views VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan

# Timing with the top's wires on the reserved tracks, the clock case judged too
# ECO_COUPLING_LAYOUT=$(FLOW_DIR) runs the same check on release 1.0, which fails it.
ECO_COUPLING_LAYOUT ?= $(ECO_DIR)
ECO_COUPLING_DIR ?= $(ECO_COUPLING_LAYOUT)/coupling_1.1

eco-reserved-coupling: $(ECO_SRC)/patched
	$(MAKE) reserved-coupling COUPLING_LAYOUT=$(ECO_COUPLING_LAYOUT) COUPLING_DIR=$(ECO_COUPLING_DIR) \
	  COUPLING_SCRIPT=$(ECO_FLOW)/reserved_coupling.tcl

# Release 1.2: the port ready reset ECO
# The ECO reads the final database of release 1.1 and writes its own in ECO_1_2_DIR, where the flow's final stage
# fills it. Release 1.2 keeps release 1.1's patched layout scripts for its views and its reserved-track check.
ECO_1_2_DIR ?= $(BUILD)/eco_1_2
ECO_1_2_VIEWS_DIR ?= $(ECO_1_2_DIR)/views
export RESET_ECO_START := $(ECO_DIR)/final.odb

.PHONY: eco-1.2 eco-1.2-check-layout eco-1.2-changes eco-1.2-views eco-1.2-check-views eco-1.2-scan-shift
.PHONY: eco-1.2-reserved-coupling eco-1.2-equiv

eco-1.2: $(ECO_1_2_DIR)/final.gds $(ECO_1_2_DIR)/final.png eco-1.2-check-layout eco-1.2-changes

$(ECO_1_2_DIR)/coupling_eco.sum: eco/reset_ready.tcl $(ECO_HOOKS) tools/eco.mk $(FLOW_COMMON) $(ECO_DIR)/final.sum FORCE
$(ECO_1_2_DIR)/final.sum: flow/final.tcl $(FLOW_COMMON) $(ECO_1_2_DIR)/coupling_eco.sum FORCE

$(ECO_1_2_DIR)/%.sum:
	@mkdir -p $(@D)
	@{ echo "BANKS=$(BANKS) DIE_STEPS=$(DIE_STEPS) NETLIST=$(NETLIST) SDC=$(SDC) LIBERTY_DIR=$(LIBERTY_DIR)"; \
	  sha1sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco 1.2: inputs of $* changed"; fi

$(ECO_1_2_DIR)/coupling_eco.odb: $(ECO_1_2_DIR)/coupling_eco.sum | $(ECO_DIR)/final.odb
	cp $(ECO_DIR)/reserved_m7_tracks.txt $(ECO_DIR)/scan_chains.txt $(ECO_1_2_DIR)/
	$(call pnr_run_in,$(ECO_1_2_DIR),reset_ready,eco/reset_ready.tcl)
	@cat $(ECO_1_2_DIR)/reports/reset_ready_eco.rpt

$(ECO_1_2_DIR)/final.odb: $(ECO_1_2_DIR)/final.sum | $(ECO_1_2_DIR)/coupling_eco.odb
	$(call pnr_run_in,$(ECO_1_2_DIR),final,flow/final.tcl)
	@cat $(ECO_1_2_DIR)/reports/final.rpt

$(ECO_1_2_DIR)/final.gds: $(ECO_1_2_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_1_2_DIR)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  -rd "cell_gds=$(CELL_GDS)"

$(ECO_1_2_DIR)/final.png: $(ECO_1_2_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_1_2_DIR)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 \
	  $(OPENROAD) flow/picture.tcl

# Layout reports of release 1.2's final design
eco-1.2-check-layout: $(ECO_1_2_DIR)/final.odb
	$(PYTHON) checks/clock_trunk.py $(ECO_1_2_DIR)/final.def
	$(PYTHON) checks/reserved_tracks.py $(ECO_1_2_DIR)/final.def --lef $(TECH_LEF) \
	  --tracks $(ECO_1_2_DIR)/reserved_m7_tracks.txt
	$(PYTHON) checks/slvt_share.py $(ECO_1_2_DIR)/final.v
	$(PYTHON) checks/clock_skew.py $(ECO_1_2_DIR)/reports/final_clock.tsv

# Cells and routed nets of release 1.2 that differ from release 1.1, fill aside
eco-1.2-changes: $(ECO_1_2_DIR)/final.odb checks/def_changes.py
	$(PYTHON) checks/def_changes.py $(ECO_DIR)/final.def $(ECO_1_2_DIR)/final.def \
	  --out $(ECO_1_2_DIR)/reports/def_changes.txt

# Hand-off views of release 1.2
eco-1.2-views: $(ECO_1_2_DIR)/final.gds $(ECO_SRC)/patched
	$(call write_views,$(ECO_1_2_DIR),$(ECO_1_2_VIEWS_DIR),$(ECO_FLOW))

eco-1.2-check-views:
	$(MAKE) check-views VIEWS_DIR=$(ECO_1_2_VIEWS_DIR)

eco-1.2-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_1_2_DIR)/final.v SCAN_CHAINS=$(ECO_1_2_DIR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_1_2_DIR)/scan

eco-1.2-reserved-coupling: $(ECO_SRC)/patched
	$(MAKE) reserved-coupling COUPLING_LAYOUT=$(ECO_1_2_DIR) COUPLING_DIR=$(ECO_1_2_DIR)/coupling \
	  COUPLING_SCRIPT=$(ECO_FLOW)/reserved_coupling.tcl

# Prove release 1.2's routed netlist equal to its RTL
eco-1.2-equiv: $(ECO_1_2_DIR)/final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_1_2_DIR)/final.v EQUIV_SYNTH=$(SYNTH_1_2_DIR) EQUIV_RTL=$(RELEASE_1_2_SRC)/rtl \
	  EQUIV_WORK=$(ECO_1_2_DIR)/equiv

# Release 2.0: clock gating for power
# Release 2.0's floorplan copies release 1.2's pins, listed from its final DEF.
release-1.2-pins: $(ECO_1_2_DIR)/final.odb
	$(PYTHON) flow/pins_from_def.py $(ECO_1_2_DIR)/final.def flow/release_1_2_pins.txt --release 1.2

.PHONY: release-1.2-pins

# A new layout of release 2.0's RTL with the flow's own scripts, release 1.2's floorplan among them. The stages build
# it in FLOW_2_0_DIR, and release 1.1's clock coupling repair then runs on its final database as a stage of its own in
# RELEASE_2_0_DIR, followed by the reserved-track repair with the clock couplings counted twice, and the final stage
# fills it again. Release 2.0 keeps release 1.1's patched scripts for its views
# and its reserved-track check.
FLOW_2_0_DIR ?= $(BUILD)/flow_2_0
RELEASE_2_0_DIR ?= $(BUILD)/release_2_0
RELEASE_2_0_VIEWS_DIR ?= $(RELEASE_2_0_DIR)/views
THREADS_2_0 ?= 8
RELEASE_2_0_LAYOUT := FLOW_DIR=$(FLOW_2_0_DIR) NETLIST=$(SYNTH_2_0_DIR)/harare_lpm.v THREADS=$(THREADS_2_0) \
  ECO_DIR=$(RELEASE_2_0_DIR) ECO_SETUP_REPAIR=1 PIN_FILE=flow/release_1_2_pins.txt

.PHONY: layout-2.0 place-2.0 check-floorplan-2.0 views-2.0 check-views-2.0 scan-shift-2.0 reserved-coupling-2.0
.PHONY: equiv-2.0 abstract-pins-2.0 power-window-2.0 power-window-bad

# Place release 2.0, for the early check and the floorplan check
place-2.0: synth-2.0
	$(MAKE) place $(RELEASE_2_0_LAYOUT)

check-floorplan-2.0: place-2.0
	$(MAKE) check-floorplan $(RELEASE_2_0_LAYOUT)

# Lay out release 2.0 and repair its clock couplings
layout-2.0: synth-2.0
	$(MAKE) layout $(RELEASE_2_0_LAYOUT)
	$(MAKE) eco $(RELEASE_2_0_LAYOUT)

# Hand-off views of release 2.0
views-2.0: layout-2.0 eco-source
	$(call write_views,$(RELEASE_2_0_DIR),$(RELEASE_2_0_VIEWS_DIR),$(ECO_FLOW))

check-views-2.0:
	$(MAKE) check-views VIEWS_DIR=$(RELEASE_2_0_VIEWS_DIR)

# The abstract's pins and supply pins against release 1.2's
abstract-pins-2.0:
	$(PYTHON) checks/abstract_pins.py $(ECO_1_2_VIEWS_DIR)/harare_lpm.lef $(RELEASE_2_0_VIEWS_DIR)/harare_lpm.lef

scan-shift-2.0:
	$(MAKE) scan-shift SCAN_NETLIST=$(RELEASE_2_0_DIR)/final.v SCAN_CHAINS=$(RELEASE_2_0_DIR)/scan_chains.txt \
	  SCAN_DIR=$(RELEASE_2_0_DIR)/scan

reserved-coupling-2.0: eco-source
	$(MAKE) reserved-coupling COUPLING_LAYOUT=$(RELEASE_2_0_DIR) COUPLING_DIR=$(RELEASE_2_0_DIR)/coupling \
	  COUPLING_SCRIPT=$(ECO_FLOW)/reserved_coupling.tcl

# Prove release 2.0's routed netlist equal to its RTL
equiv-2.0:
	$(MAKE) equiv EQUIV_NETLIST=$(RELEASE_2_0_DIR)/final.v EQUIV_SYNTH=$(SYNTH_2_0_DIR) EQUIV_RTL=rtl \
	  EQUIV_WORK=$(RELEASE_2_0_DIR)/equiv

# Hold the sign-off configuration's power window to the workload run's printed cycles
POWER_WINDOW_LOG := build/tb/test-workload.log

$(POWER_WINDOW_LOG): $(wildcard rtl/* tb/*) design.json
	BENCH_OUT=build/tb bash tb/run_bench.sh +test=workload

power-window-2.0: $(POWER_WINDOW_LOG)
	$(PYTHON) checks/power_window.py signoff/harare_lpm_2_0.toml $(POWER_WINDOW_LOG)

power-window-bad: $(POWER_WINDOW_LOG)
	@if $(PYTHON) checks/power_window.py tests/cases/power_window_bad.toml $(POWER_WINDOW_LOG); then \
	  echo "power-window-bad: FAIL, the bad window passed"; exit 1; fi
	@echo "power-window-bad: the bad window fails, as it must"

# Grade, synthesis and equivalence rules

BANKS ?= 6
SYNTH_THREADS ?= 4
SYNTH_FLAVOURS ?= LVT RVT
GRADE_DIR := build/grade/lib
SYNTH_DIR := build/synth
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: grade grade-check synth synth-1.2 synth-2.0 synth-settings equiv

# Derive each corner's libraries, then hold the whole set to the grade
grade: build/grade/grade.ok

build/grade/%.done: grade/derive_liberty.tcl grade/liberty.tcl
	@mkdir -p $(GRADE_DIR)
	tclsh grade/derive_liberty.tcl -kit $(KIT_LIBERTY) -corner $* -out $(GRADE_DIR)
	@touch $@

build/grade/grade.ok: build/grade/SS.done build/grade/TT.done build/grade/FF.done grade/check_liberty.tcl
	tclsh grade/check_liberty.tcl -set $(GRADE_DIR)
	@touch $@

# Show the grade check failing on its case as written, then passing once derived
grade-check: grade/derive_liberty.tcl grade/check_liberty.tcl grade/liberty.tcl tests/cases/grade_loose_pins.lib
	@mkdir -p build/grade/cases
	@if tclsh grade/check_liberty.tcl tests/cases/grade_loose_pins.lib; then \
	    echo "grade-check: a library looser than the grade passed"; exit 1; \
	else echo "grade-check: the case as written fails the grade, as it must"; fi
	tclsh grade/derive_liberty.tcl -out build/grade/cases tests/cases/grade_loose_pins.lib
	tclsh grade/check_liberty.tcl build/grade/cases/grade_loose_pins.lib

# Rewrite the settings file only when a setting changes, so that synthesis reruns for a new BANKS
$(SYNTH_DIR)/settings.txt: synth-settings
	@mkdir -p $(@D)
	@echo "BANKS=$(BANKS) flavours=$(SYNTH_FLAVOURS)" | cmp -s - $@ \
	    || echo "BANKS=$(BANKS) flavours=$(SYNTH_FLAVOURS)" > $@

# Synthesize with the functional constraints at SS: $(call synth_run,RTL FOLDER,OUT FOLDER)
define synth_run
rm -rf $(2)/stages
bash -c 'set -o pipefail; gatesyn tools/synth.tcl banks=$(BANKS) threads=$(SYNTH_THREADS) rtl=$(1) \
    "flavours=$(SYNTH_FLAVOURS)" grade=$(GRADE_DIR) out=$(2) 2>&1 | tee $(2)/synth.log'
endef

# Release 1.0's RTL, given back in a copy, for the layout of release 1.0
synth: $(SYNTH_DIR)/harare_lpm.v

$(SYNTH_DIR)/harare_lpm.v: $(RELEASE_1_0_SRC).rtl.sum constraints/func.sdc constraints/harare_lpm.sdc \
        tools/synth.tcl build/grade/grade.ok $(SYNTH_DIR)/settings.txt
	$(call synth_run,$(RELEASE_1_0_SRC)/rtl,$(SYNTH_DIR))

# Release 1.2's RTL, given back in a copy, for the equivalence of its ECO
SYNTH_1_2_DIR := build/synth_1_2

$(SYNTH_1_2_DIR)/settings.txt: synth-settings
	@mkdir -p $(@D)
	@echo "BANKS=$(BANKS) flavours=$(SYNTH_FLAVOURS)" | cmp -s - $@ \
	    || echo "BANKS=$(BANKS) flavours=$(SYNTH_FLAVOURS)" > $@

synth-1.2: $(SYNTH_1_2_DIR)/harare_lpm.v

$(SYNTH_1_2_DIR)/harare_lpm.v: $(RELEASE_1_2_SRC).rtl.sum constraints/func.sdc constraints/harare_lpm.sdc \
        tools/synth.tcl build/grade/grade.ok $(SYNTH_1_2_DIR)/settings.txt
	$(call synth_run,$(RELEASE_1_2_SRC)/rtl,$(SYNTH_1_2_DIR))

# Release 2.0's RTL, for its layout
SYNTH_2_0_DIR := build/synth_2_0

$(SYNTH_2_0_DIR)/settings.txt: synth-settings
	@mkdir -p $(@D)
	@echo "BANKS=$(BANKS) flavours=$(SYNTH_FLAVOURS)" | cmp -s - $@ \
	    || echo "BANKS=$(BANKS) flavours=$(SYNTH_FLAVOURS)" > $@

synth-2.0: $(SYNTH_2_0_DIR)/harare_lpm.v

$(SYNTH_2_0_DIR)/harare_lpm.v: $(wildcard rtl/*.v rtl/*.vh) constraints/func.sdc constraints/harare_lpm.sdc \
        tools/synth.tcl build/grade/grade.ok $(SYNTH_2_0_DIR)/settings.txt
	$(call synth_run,rtl,$(SYNTH_2_0_DIR))

# Prove a netlist equal to the RTL
# Any netlist other than synthesis's own has scan chains: its scan outputs are left out and scan_en is held at 0.
EQUIV_NETLIST ?= $(SYNTH_DIR)/harare_lpm.v
EQUIV_SYNTH ?= $(SYNTH_DIR)
EQUIV_RTL ?= $(RELEASE_1_0_SRC)/rtl
EQUIV_WORK ?= build/equiv
EQUIV_WALL ?= 3600
EQUIV_SCAN = $(if $(filter $(EQUIV_SYNTH)/harare_lpm.v,$(EQUIV_NETLIST)),0,1)

equiv: $(EQUIV_SYNTH)/harare_lpm.v $(EQUIV_NETLIST)
	tclsh tools/equiv.tcl netlist=$(EQUIV_NETLIST) scan=$(EQUIV_SCAN) banks=$(BANKS) rtl=$(EQUIV_RTL) \
	    stages=$(EQUIV_SYNTH)/stages grade=$(GRADE_DIR) work=$(EQUIV_WORK) wall=$(EQUIV_WALL) threads=$(SYNTH_THREADS)

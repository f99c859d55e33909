# Simulation rules

FOUR_STATE_DIR := build/four_state
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: four-state four-state-bad

# List the RTL of a release, the SRAM model and the kit's clock gate model
FOUR_STATE_DESIGN ?= design.json

$(FOUR_STATE_DIR)/files.f: $(FOUR_STATE_DESIGN) checks/four_state_tb.sv FORCE
	@mkdir -p $(@D)
	@{ python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(["-I" + folder for folder in design["inc"]] + design["files"]))' $(FOUR_STATE_DESIGN); \
	  echo "models/fakeram7_2048x39.v"; \
	  echo "-v $(KIT_CELL_MODELS)"; \
	  echo "checks/four_state_tb.sv"; } > $@

# Check that no output is unknown after both resets
four-state: $(FOUR_STATE_DIR)/files.f
	poppy sim -f $< --top four_state_tb --timescale 1ns/1ps --seed 1

# Show the check failing when the resets are never applied
four-state-bad: $(FOUR_STATE_DIR)/files.f
	@if poppy sim -f $< --top four_state_tb --timescale 1ns/1ps --seed 1 +skip_reset; then \
	    echo "four-state-bad: the check passed without reset"; exit 1; \
	else echo "four-state-bad: the check fails without reset, as it must"; fi

# Scan shift

SCAN_DIR := build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_BREAK_CHAIN ?= 9
SCAN_NAME := $(basename $(notdir $(SCAN_NETLIST)))
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RVT_MODELS := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_*.v))
LVT_MODELS := $(patsubst $(KIT_CELL_DIR)/%.v,$(SCAN_DIR)/lvt/%.v,$(subst _RVT_,_LVT_,$(KIT_RVT_MODELS))) \
  $(SCAN_DIR)/lvt/empty.v
SCAN_SIM = poppy sim -f $(1) --top scan_shift_tb -nospecify --timescale 1ns/1ps --seed 1 --threads 4 \
  +chains=$(SCAN_CHAINS)

.PHONY: scan-shift scan-shift-bad

# Write a stage's netlist (SCAN_NETLIST=build/scan/placed.v)
# The netlist is rewritten on every run and the database is never rebuilt, so a check does not start the layout flow.
$(SCAN_DIR)/%.v: flow/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	STAGE=$* STAGE_NETLIST=$@ $(PNR) $(PNR_FLAGS) -log $(SCAN_DIR)/$*_netlist.log flow/write_netlist.tcl > /dev/null \
	  || { tail -n 20 $(SCAN_DIR)/$*_netlist.log; exit 1; }

# Copy RVT models as LVT
# The kit has RVT models only, and each LVT cell has the same function as its RVT twin.
# The empty models of the fill, decap and tap cells are copied the same way.
$(SCAN_DIR)/lvt/%.v:
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELL_DIR)/$(subst _LVT_,_RVT_,$*).v > $@

# List the simulation files
define scan_file_list
@mkdir -p $(@D)
@{ for file in $(KIT_RVT_MODELS) $(KIT_CELL_DIR)/empty.v $(LVT_MODELS); do echo "-v $$file"; done; \
  echo "models/fakeram7_2048x39.v"; \
  echo "$(1)"; \
  echo "checks/scan_shift_tb.sv"; } > $@
endef

$(SCAN_DIR)/$(SCAN_NAME).f: $(SCAN_NETLIST) $(LVT_MODELS) checks/scan_shift_tb.sv
	$(call scan_file_list,$(SCAN_NETLIST))

$(SCAN_DIR)/$(SCAN_NAME)_broken.f: $(SCAN_DIR)/$(SCAN_NAME)_broken.v $(LVT_MODELS) checks/scan_shift_tb.sv
	$(call scan_file_list,$<)

# Break one chain
$(SCAN_DIR)/$(SCAN_NAME)_broken.v: $(SCAN_NETLIST) $(SCAN_CHAINS) checks/break_scan_chain.py
	@mkdir -p $(@D)
	$(PYTHON) checks/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@ --chain $(SCAN_BREAK_CHAIN)

# Shift through every chain
scan-shift: $(SCAN_DIR)/$(SCAN_NAME).f $(SCAN_CHAINS)
	@echo "scan-shift: $(SCAN_NETLIST) against $(SCAN_CHAINS)"
	bash -c 'set -o pipefail; $(call SCAN_SIM,$<) 2>&1 | tee $(SCAN_DIR)/$(SCAN_NAME).log'
	@grep -qx "16 passed, 0 failed" $(SCAN_DIR)/$(SCAN_NAME).log \
	  || { echo "scan-shift: no clean result line in $(SCAN_DIR)/$(SCAN_NAME).log"; exit 1; }

# Show the broken chain failing
scan-shift-bad: $(SCAN_DIR)/$(SCAN_NAME)_broken.f $(SCAN_CHAINS)
	@echo "scan-shift-bad: $(SCAN_DIR)/$(SCAN_NAME)_broken.v, chain $(SCAN_BREAK_CHAIN) open"
	@if bash -c 'set -o pipefail; $(call SCAN_SIM,$<) 2>&1 | tee $(SCAN_DIR)/$(SCAN_NAME)_broken.log'; then \
	    echo "scan-shift-bad: the broken netlist passed"; exit 1; fi
	@grep -q "^scan-shift: chain $(SCAN_BREAK_CHAIN) .*failed$$" $(SCAN_DIR)/$(SCAN_NAME)_broken.log \
	  && grep -qx "15 passed, 1 failed" $(SCAN_DIR)/$(SCAN_NAME)_broken.log \
	  || { echo "scan-shift-bad: the run did not fail on chain $(SCAN_BREAK_CHAIN) alone"; exit 1; }
	@echo "scan-shift-bad: chain $(SCAN_BREAK_CHAIN) fails and the others pass, as they must"

# Synchroniser delay

SYNC_DELAY_DIR := build/sync_delay
SYNC_DELAY_RUNS := core_reset apb_reset table_error
SYNC_DELAY_SIM = poppy sim -f $(1) --top sync_delay_tb --timescale 1ns/1ps --seed 1

.PHONY: sync-delay sync-delay-bad

# List a release's RTL and testbench, the SRAM model, the kit's clock gate model and the bench
SYNC_DELAY_DESIGN ?= design.json

$(SYNC_DELAY_DIR)/files.f: $(SYNC_DELAY_DESIGN) checks/sync_delay_tb.sv FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    print("\n".join(["-I" + folder for folder in design["inc"] + bench["inc"]] + design["files"] \
	      + ["models/fakeram7_2048x39.v", "-v $(KIT_CELL_MODELS)"] + bench["files"] + ["checks/sync_delay_tb.sv"]))' \
	    $(SYNC_DELAY_DESIGN) > $@

# Run the reset and crossing runs with every synchroniser a cycle slow
sync-delay: $(SYNC_DELAY_DIR)/files.f
	@for run in $(SYNC_DELAY_RUNS); do echo "sync-delay: $$run"; \
	  $(call SYNC_DELAY_SIM,$<) +test=$$run +hold=all > $(SYNC_DELAY_DIR)/$$run.log 2>&1 \
	    || { tail -n 20 $(SYNC_DELAY_DIR)/$$run.log; exit 1; }; \
	  tail -n 1 $(SYNC_DELAY_DIR)/$$run.log; done

# Take release 1.1's lookup port, the same as release 1.0's, from its restored copy
$(SYNC_DELAY_DIR)/files_release_1_1.f: $(SYNC_DELAY_DIR)/files.f $(RELEASE_1_0_SRC)/patched
	sed 's#^rtl/lpm_port.v$$#$(RELEASE_1_0_SRC)/rtl/lpm_port.v#' $< > $@
	@grep -q "^$(RELEASE_1_0_SRC)/rtl/lpm_port.v$$" $@ || { echo "sync-delay-bad: no port file to swap"; exit 1; }

# Show the check failing on release 1.1's port
sync-delay-bad: $(SYNC_DELAY_DIR)/files_release_1_1.f
	@if $(call SYNC_DELAY_SIM,$<) +test=core_reset +hold=all > $(SYNC_DELAY_DIR)/bad.log 2>&1; then \
	    echo "sync-delay-bad: release 1.1's port passed"; exit 1; fi
	@grep -m 2 "request into a port in reset" $(SYNC_DELAY_DIR)/bad.log
	@grep -q "^sync-delay: FAIL" $(SYNC_DELAY_DIR)/bad.log || { echo "sync-delay-bad: no FAIL line"; exit 1; }
	@echo "sync-delay-bad: release 1.1's port fails, as it must"

# SRAM and register group activity

ACTIVITY_DIR := build/activity
ACTIVITY_DESIGN ?= design.json
ACTIVITY_SIM = poppy sim -f $(ACTIVITY_DIR)/files.f --top activity_tb --timescale 1ns/1ps --seed 1

.PHONY: activity activity-bad

# List a release's RTL and testbench, the SRAM model, the kit's clock gate model and the counters
$(ACTIVITY_DIR)/files.f: $(ACTIVITY_DESIGN) checks/activity_tb.sv FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    print("\n".join(["-I" + folder for folder in design["inc"] + bench["inc"]] + design["files"] \
	      + ["models/fakeram7_2048x39.v", "-v $(KIT_CELL_MODELS)"] + bench["files"] + ["checks/activity_tb.sv"]))' \
	    $(ACTIVITY_DESIGN) > $@

# Count the SRAM accesses and group loads of the workload run
activity: $(ACTIVITY_DIR)/files.f
	@$(ACTIVITY_SIM) +test=workload > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -n 20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@grep "^activity:" $(ACTIVITY_DIR)/workload.log
	@! grep -q "^activity: ERROR" $(ACTIVITY_DIR)/workload.log
	@grep -q "^activity: SRAM duty, mean of 30 banks" $(ACTIVITY_DIR)/workload.log \
	  || { echo "activity: no SRAM duty line"; exit 1; }

# Show the count failing on a run without a traffic window
activity-bad: $(ACTIVITY_DIR)/files.f
	@$(ACTIVITY_SIM) +test=latency > $(ACTIVITY_DIR)/latency.log 2>&1 || true
	@grep -q "^activity: ERROR no cycle fell in the traffic window" $(ACTIVITY_DIR)/latency.log \
	  || { echo "activity-bad: the latency run passed the count"; exit 1; }
	@echo "activity-bad: a run without a traffic window fails the count, as it must"

# Clock gating

GATING_DIR := build/gating
GATING_RUNS := workload mixed hotbank core_reset random,seed=1
GATING_SIM = poppy sim -f $(1) --top gating_tb --timescale 1ns/1ps --seed 1 --threads 4

.PHONY: gating gating-bad

# List the RTL and testbench, the SRAM model, the kit's clock gate model and the gating checks
$(GATING_DIR)/files.f: design.json checks/gating_tb.sv FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; design = json.load(open("design.json")); bench = design["bench"]; \
	    print("\n".join(["-I" + folder for folder in design["inc"] + bench["inc"]] + design["files"] \
	      + ["models/fakeram7_2048x39.v", "-v $(KIT_CELL_MODELS)"] + bench["files"] + ["checks/gating_tb.sv"]))' > $@

# Copy the RTL with each SRAM gate enabled in every cycle
$(GATING_DIR)/bad_files.f: $(GATING_DIR)/files.f FORCE
	@rm -rf $(GATING_DIR)/bad_rtl
	@cp -r rtl $(GATING_DIR)/bad_rtl
	@sed -i "/u_sram_gate (/,/);/ s/(request_valid)/(1'b1)/" $(GATING_DIR)/bad_rtl/lpm_bank.v
	@! cmp -s rtl/lpm_bank.v $(GATING_DIR)/bad_rtl/lpm_bank.v || { echo "gating-bad: the SRAM gate enable was not found"; exit 1; }
	@sed 's#^rtl/#$(GATING_DIR)/bad_rtl/#; s#^-Irtl$$#-I$(GATING_DIR)/bad_rtl#' $< > $@
	@! grep -q "^rtl/" $@ || { echo "gating-bad: the file list still names rtl/"; exit 1; }

# Check every gate against its load condition in each run
gating: $(GATING_DIR)/files.f
	@for run in $(GATING_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; log=$(GATING_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  echo "gating: $$args"; \
	  $(call GATING_SIM,$<) $$args > $$log 2>&1 || { tail -n 20 $$log; echo "gating: $$args failed"; exit 1; }; \
	  grep "^gating: PASS" $$log || { tail -n 20 $$log; echo "gating: no PASS line in $$log"; exit 1; }; \
	done

# Show the SRAM check failing on a free-running macro clock
gating-bad: $(GATING_DIR)/bad_files.f
	@if $(call GATING_SIM,$<) +test=workload > $(GATING_DIR)/bad.log 2>&1; then \
	    echo "gating-bad: the free-running SRAM clock passed"; exit 1; fi
	@grep -m 2 "^gating: ERROR SRAM clock" $(GATING_DIR)/bad.log
	@grep "^gating: FAIL .*SRAM clock check failed" $(GATING_DIR)/bad.log \
	  || { echo "gating-bad: no FAIL line naming the SRAM check"; exit 1; }
	@echo "gating-bad: a free-running SRAM clock fails the SRAM check, as it must"

# Walk outcomes and table read outcomes

OUTCOME_DIR := build/outcome
OUTCOME_BANKS := 3 5
OUTCOME_SIM = poppy sim -f $(1) --top outcome_tb --timescale 1ns/1ps --seed 1 --threads 4

.PHONY: outcome outcome-bad

# List the RTL, the SRAM model, the kit's clock gate model and the bench
$(OUTCOME_DIR)/files.f: design.json checks/outcome_tb.sv FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; design = json.load(open("design.json")); \
	    print("\n".join(["-I" + folder for folder in design["inc"]] + design["files"] \
	      + ["models/fakeram7_2048x39.v", "-v $(KIT_CELL_MODELS)", "checks/outcome_tb.sv"]))' > $@

# Copy the RTL with one level 4 decoder correcting on double errors
# The decoder is shared by every bank, so the copy compares its own instance path to pick the one bank,
# and says so when the run starts.
OUTCOME_STUCK = reg stuck_at_one; initial begin stuck_at_one = $$sformatf("%m") == "outcome_tb.dut.u_level4.g_bank[$(1)].u_bank.u_decode"; \
  if (stuck_at_one) $$display("outcome: mutant at %m"); end

$(OUTCOME_DIR)/decoder_bank%/files.f: $(OUTCOME_DIR)/files.f FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@sed -i -e 's/^  genvar i;$$/  $(call OUTCOME_STUCK,$*)\n  genvar i;/' \
	  -e 's/assign flip\[i\] = parity_error &/assign flip[i] = (parity_error | stuck_at_one) \&/' $(@D)/rtl/lpm_ecc_dec.v
	@grep -qF '(parity_error | stuck_at_one) &' $(@D)/rtl/lpm_ecc_dec.v && grep -qF 'outcome: mutant at' $(@D)/rtl/lpm_ecc_dec.v \
	  && ! grep -q 'assign flip\[i\] = parity_error &' $(@D)/rtl/lpm_ecc_dec.v \
	  || { echo "outcome-bad: the correction enable was not found in lpm_ecc_dec.v"; exit 1; }
	@sed 's#^rtl/#$(@D)/rtl/#; s#^-Irtl$$#-I$(@D)/rtl#' $< > $@
	@! grep -q "^rtl/" $@ || { echo "outcome-bad: the file list still names rtl/"; exit 1; }

# Check walk results and table read outcomes in every level and bank
outcome: $(OUTCOME_DIR)/files.f
	bash -c 'set -o pipefail; $(call OUTCOME_SIM,$<) 2>&1 | tee $(OUTCOME_DIR)/outcome.log'
	@grep -q "^outcome: PASS" $(OUTCOME_DIR)/outcome.log || { echo "outcome: no PASS line in $(OUTCOME_DIR)/outcome.log"; exit 1; }

# Show the bench failing on each mutated decoder, at that decoder's bank
outcome-bad: $(foreach bank,$(OUTCOME_BANKS),$(OUTCOME_DIR)/decoder_bank$(bank)/files.f)
	@for bank in $(OUTCOME_BANKS); do \
	  log=$(OUTCOME_DIR)/decoder_bank$$bank/outcome.log; echo "outcome-bad: level 4 bank $$bank decoder"; \
	  if $(call OUTCOME_SIM,$(OUTCOME_DIR)/decoder_bank$$bank/files.f) > $$log 2>&1; then \
	    echo "outcome-bad: the bench passed with the level 4 bank $$bank decoder mutated"; exit 1; fi; \
	  grep "^outcome: mutant at " $$log || { tail -n 20 $$log; echo "outcome-bad: the mutant never took effect"; exit 1; }; \
	  grep -m 3 "^outcome: ERROR" $$log; \
	  grep -q "^outcome: ERROR double flip .* at level 4 bank $$bank: read" $$log \
	    || { tail -n 20 $$log; echo "outcome-bad: no error names level 4 bank $$bank"; exit 1; }; \
	  grep "^outcome: FAIL" $$log || { tail -n 20 $$log; echo "outcome-bad: no FAIL line in $$log"; exit 1; }; \
	done
	@echo "outcome-bad: the bench fails on every mutated decoder, as it must"

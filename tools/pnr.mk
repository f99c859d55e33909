# Layout tool

PNR := laypnr
PNR_FLAGS = -threads $(THREADS) -effort high -no_splash -exit

# Tree options of the router's own: a 20 ps skew bound, which it otherwise spends on timing,
# and buffers only, so that the SRAM branches taken off tree nets keep the clock's polarity
export CTS_ARGS := -max_skew 20 -no_inverters

# Post-route repair on extracted wires, sourced by the detailed routing stage
PNR_HOOKS := tools/post_route.tcl
export POST_DETAIL_ROUTE_TCL := tools/post_route.tcl

# Incremental routing steps of the reserved-track repair
ECO_HOOKS := tools/eco_route.tcl
export ECO_HOOK_TCL := tools/eco_route.tcl

# Run one flow script with its log and wall time: $(call pnr_run,SCRIPT)
define pnr_run
@mkdir -p $(FLOW_DIR)/logs
@echo "flow: $(1) started"
@start=$$(date +%s); \
$(PNR) $(PNR_FLAGS) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || \
  { tail -n 20 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) FAILED, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/stage_times.txt
endef

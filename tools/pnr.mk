# Layout tool

PNR := laypnr
PNR_FLAGS = -threads $(THREADS) -effort high -no_splash -exit

# Run one flow script with its log and wall time: $(call pnr_run,SCRIPT)
define pnr_run
@mkdir -p $(FLOW_DIR)/logs
@echo "flow: $(1) started"
@start=$$(date +%s); \
$(PNR) $(PNR_FLAGS) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || \
  { tail -n 20 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) FAILED, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/stage_times.txt
endef

# Layout tool for the release 1.1 ECO

# Run a script as a stage of another layout folder: $(call pnr_run_in,FOLDER,STAGE,SCRIPT)
define pnr_run_in
@mkdir -p $(1)/logs
@echo "flow: $(2) in $(1) started"
@start=$$(date +%s); \
FLOW_DIR=$(1) $(PNR) $(PNR_FLAGS) -log $(1)/logs/$(2).log $(3) > /dev/null || \
  { tail -n 20 $(1)/logs/$(2).log; echo "flow: $(2) in $(1) FAILED, see $(1)/logs/$(2).log"; exit 1; }; \
echo "flow: $(2) in $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(1)/stage_times.txt
endef

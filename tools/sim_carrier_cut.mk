# Frames cut by CTRL.run = 0 or by a loss of frame lock, and dwell-log readouts cut by the three resets or by a host reset
# while the port stalls, whole block, in poppy's four-state mode.
# Uses sim_pass and the variables of sim.mk, which must be included first.
CARRIER_CUT_DEFAULT_GOAL := $(.DEFAULT_GOAL)
CARRIER_CUT_FILES := $(SIM_COMMON) tests/carrier_cut/carrier_cut_tb.sv
CARRIER_CUT_DIR := $(SIM_DIR)/carrier_cut
CARRIER_CUT_SEEDS := 1 2 3
CARRIER_CUT_SIM = poppy sim $(POPPY_FLAGS) -f $(CARRIER_CUT_DIR)/files.f --top carrier_cut_tb \
    +streams=$(CARRIER_CUT_DIR)/streams +seeds=$(words $(CARRIER_CUT_SEEDS))

.PHONY: carrier-cut carrier-cut-lag-bad

sim-checks: carrier-cut

$(CARRIER_CUT_DIR)/files.f: $(CARRIER_CUT_FILES) $(SIM_INCLUDES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(SIM_RTL_CELLS) design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' +incdir+$(SIM_INCDIR) $(CARRIER_CUT_FILES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(addprefix '-v ',$(SIM_RTL_CELLS)) > $@

# The streams are drawn again at every run, so that they always follow the seeds and the model
carrier-cut: $(CARRIER_CUT_DIR)/files.f
	rm -rf $(CARRIER_CUT_DIR)/streams
	$(PYTHON) tests/carrier_cut/make_streams.py --output $(CARRIER_CUT_DIR)/streams --seeds $(CARRIER_CUT_SEEDS)
	$(call sim_pass,$(CARRIER_CUT_DIR)/run.log,CARRIER CUT PASS,$(CARRIER_CUT_SIM))

# The lag of each lock end's last symbol, held to a planted bound of 4 cycles in place of the relock, must fail
CARRIER_CUT_LAG_BAD_DIR := $(CARRIER_CUT_DIR)/lag_bad

carrier-cut-lag-bad: $(CARRIER_CUT_DIR)/files.f
	rm -rf $(CARRIER_CUT_LAG_BAD_DIR)/streams
	$(PYTHON) tests/carrier_cut/make_streams.py --output $(CARRIER_CUT_LAG_BAD_DIR)/streams --seeds $(CARRIER_CUT_SEEDS)
	$(call sim_fail,$(CARRIER_CUT_LAG_BAD_DIR)/run.log,ERROR .*lock end [0-9]+: the last symbol of the ended lock reached the statistics unit [0-9]+ cycles after sched_running fell. not shorter than the planted bound of 4 cycles,poppy sim $(POPPY_FLAGS) -f $(CARRIER_CUT_DIR)/files.f --top carrier_cut_tb +streams=$(CARRIER_CUT_LAG_BAD_DIR)/streams +seeds=$(words $(CARRIER_CUT_SEEDS)) +fault_lag_bound=4)

# Including this file leaves the including makefile's default goal as it was
.DEFAULT_GOAL := $(CARRIER_CUT_DEFAULT_GOAL)

# Plan clocks starting after rst_clock_n, clock switch and plan select alone, in poppy's four-state mode.
# Uses sim_pass and the variables of sim.mk, which must be included first.
CLOCK_START_DEFAULT_GOAL := $(.DEFAULT_GOAL)
CLOCK_START_DIR := $(SIM_DIR)/clock_start
CLOCK_START_RTL := rtl/infra/clock_switch.sv rtl/infra/clock_mux_test.sv rtl/infra/reset_sync.sv rtl/infra/sync_bit.sv \
    rtl/host/plan_select.sv
CLOCK_START_FILES := tests/plan_switch/pulse_width_checker.sv tests/clock_start/clock_start_tb.sv
CLOCK_START_SIM = poppy sim $(POPPY_FLAGS) -f $(CLOCK_START_DIR)/files.f --top clock_start_tb

.PHONY: clock-start clock-start-g2

sim-checks: clock-start clock-start-g2

$(CLOCK_START_DIR)/files.f: $(CLOCK_START_FILES) $(CLOCK_START_RTL) $(SIM_RTL_CELLS)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CLOCK_START_FILES) $(CLOCK_START_RTL) $(addprefix '-v ',$(SIM_RTL_CELLS)) > $@

clock-start: $(CLOCK_START_DIR)/files.f
	$(call sim_pass,$(CLOCK_START_DIR)/run.log,CLOCK START PASS,$(CLOCK_START_SIM) -G GRADE=1)
	@grep -q '^NOTE speed grade 1: clk_a 1.000 ns, clk_b 1.250 ns' $(CLOCK_START_DIR)/run.log \
	    || { echo "$(CLOCK_START_DIR)/run.log: not run at the base grade"; exit 1; }

clock-start-g2: $(CLOCK_START_DIR)/files.f
	$(call sim_pass,$(CLOCK_START_DIR)/g2_run.log,CLOCK START PASS,$(CLOCK_START_SIM) -G GRADE=2)
	@grep -q '^NOTE speed grade 2: clk_a 0.900 ns, clk_b 1.125 ns' $(CLOCK_START_DIR)/g2_run.log \
	    || { echo "$(CLOCK_START_DIR)/g2_run.log: not run at speed grade 2"; exit 1; }

# Including this file leaves the including makefile's default goal as it was
.DEFAULT_GOAL := $(CLOCK_START_DEFAULT_GOAL)

# Clock-domain crossings at the base grade's and speed grade 2's clocks, whole block, in poppy's four-state mode.
# Uses sim_pass, sim_fail and the variables of sim.mk, which must be included first.
CROSSINGS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
CROSSINGS_FILES := $(SIM_COMMON) tb/sifaka_evm_tb_pkg.sv tests/crossings/crossings_tb.sv
CROSSINGS_DIR := $(SIM_DIR)/crossings
CROSSINGS_SIM = poppy sim $(POPPY_FLAGS) -f $(CROSSINGS_DIR)/files.f --top crossings_tb

.PHONY: crossings crossings-g2 crossings-g2-bad

sim-checks: crossings crossings-g2 crossings-g2-bad

$(CROSSINGS_DIR)/files.f: $(CROSSINGS_FILES) $(SIM_INCLUDES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(SIM_RTL_CELLS) design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' +incdir+$(SIM_INCDIR) $(CROSSINGS_FILES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(addprefix '-v ',$(SIM_RTL_CELLS)) > $@

# crossings_runs GRADE PREFIX: each plan at three clk_host phases, sliding 1 ps a cycle either way and
# fixed at 2.000 ns, and every log must show the grade's clocks
define crossings_runs
	$(call sim_pass,$(CROSSINGS_DIR)/$(2)plan_a_seed1.log,CROSSINGS PASS,$(CROSSINGS_SIM) +grade=$(1) +plan=0 +seed=1 +slip_ps=1)
	$(call sim_pass,$(CROSSINGS_DIR)/$(2)plan_a_seed2.log,CROSSINGS PASS,$(CROSSINGS_SIM) +grade=$(1) +plan=0 +seed=2 +slip_ps=-1)
	$(call sim_pass,$(CROSSINGS_DIR)/$(2)plan_a_seed3.log,CROSSINGS PASS,$(CROSSINGS_SIM) +grade=$(1) +plan=0 +seed=3 +slip_ps=0)
	$(call sim_pass,$(CROSSINGS_DIR)/$(2)plan_b_seed1.log,CROSSINGS PASS,$(CROSSINGS_SIM) +grade=$(1) +plan=1 +seed=1 +slip_ps=1)
	$(call sim_pass,$(CROSSINGS_DIR)/$(2)plan_b_seed2.log,CROSSINGS PASS,$(CROSSINGS_SIM) +grade=$(1) +plan=1 +seed=2 +slip_ps=-1)
	$(call sim_pass,$(CROSSINGS_DIR)/$(2)plan_b_seed3.log,CROSSINGS PASS,$(CROSSINGS_SIM) +grade=$(1) +plan=1 +seed=3 +slip_ps=0)
	@for log in $(CROSSINGS_DIR)/$(2)plan_?_seed?.log; do \
	    grep -q '^NOTE [0-9.]* ns: speed grade $(1): ' $$log || { echo "$$log: not run at speed grade $(1)"; exit 1; }; done
endef

crossings: $(CROSSINGS_DIR)/files.f
	$(call crossings_runs,1,)

crossings-g2: $(CROSSINGS_DIR)/files.f
	$(call crossings_runs,2,g2_)

# Every planted fault breaks one crossing after the setup and must be caught by its own check
CROSSINGS_BAD = $(CROSSINGS_SIM) +grade=2 +plan=0 +seed=1 +slip_ps=1 +fault=$(1)

crossings-g2-bad: $(CROSSINGS_DIR)/files.f
	$(call sim_fail,$(CROSSINGS_DIR)/bad_fifo_pointer.log,ERROR .*\[egress\] .*unknown,$(call CROSSINGS_BAD,fifo_pointer))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_fifo_room.log,ERROR .*\[egress\] tlast 1 with [0-9]+ words of packet 91,$(call CROSSINGS_BAD,fifo_room))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_fifo_reset.log,ERROR .*\[egress\] word [0-9a-f]+ of unknown type,$(call CROSSINGS_BAD,fifo_reset))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_core_up.log,ERROR .*\[reset\] read during rst_core_n .*expected CORE_DOWN,$(call CROSSINGS_BAD,core_up))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_host_reset.log,ERROR .*\[reset\] ingress word taken while rst_host_n,$(call CROSSINGS_BAD,host_reset))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_plan_legs.log,ERROR .*\[plan select\] PLAN_STATUS 0+29 ,$(call CROSSINGS_BAD,plan_legs))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_answer_data.log,ERROR .*\[register crossing\] read .* read [0-9a-f]{8}. expected,$(call CROSSINGS_BAD,answer_data))
	$(call sim_fail,$(CROSSINGS_DIR)/bad_bundle_reset.log,ERROR .*\[in flight\] rst_host_n acting at A\+1: SCRATCH [0-9a-f]{8}. expected the new value,$(call CROSSINGS_BAD,bundle_reset))

# Including this file leaves the including makefile's default goal as it was
.DEFAULT_GOAL := $(CROSSINGS_DEFAULT_GOAL)

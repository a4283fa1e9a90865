# The host link at the ports at the base grade's and speed grade 2's clocks, whole block, in poppy's
# four-state mode. Uses sim_pass and the variables of sim.mk, which must be included first.
HOST_PORT_DEFAULT_GOAL := $(.DEFAULT_GOAL)
HOST_PORT_FILES := $(SIM_COMMON) tb/sifaka_evm_tb_pkg.sv tests/host_port/host_port_tb.sv
HOST_PORT_DIR := $(SIM_DIR)/host_port
HOST_PORT_SIM = poppy sim $(POPPY_FLAGS) -f $(HOST_PORT_DIR)/files.f --top host_port_tb

.PHONY: host-port host-port-g2 host-port-bad

sim-checks: host-port host-port-g2 host-port-bad

$(HOST_PORT_DIR)/files.f: $(HOST_PORT_FILES) $(SIM_INCLUDES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(SIM_RTL_CELLS) design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' +incdir+$(SIM_INCDIR) $(HOST_PORT_FILES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(addprefix '-v ',$(SIM_RTL_CELLS)) > $@

# host_port_run GRADE LOG: the run must pass and its log must show the grade's clocks
define host_port_run
	$(call sim_pass,$(2),HOST PORT PASS,$(HOST_PORT_SIM) +grade=$(1))
	@grep -q '^NOTE [0-9.]* ns: speed grade $(1): ' $(2) || { echo "$(2): not run at speed grade $(1)"; exit 1; }
endef

host-port: $(HOST_PORT_DIR)/files.f
	$(call host_port_run,1,$(HOST_PORT_DIR)/run.log)

host-port-g2: $(HOST_PORT_DIR)/files.f
	$(call host_port_run,2,$(HOST_PORT_DIR)/g2_run.log)

# A closing run one word short lets a 1,024-word readout cut after its header pass as whole
host-port-bad: $(HOST_PORT_DIR)/files.f
	$(call sim_fail,$(HOST_PORT_DIR)/bad.log,ERROR .*\[B resets together\] packet 91[0-9a-f]{2}0400[0-9a-f]{8} .*taken as whole by the length rule: 0 payload words and a closing run of 1024,$(HOST_PORT_SIM) +grade=1 +fault_short_run)

# Including this file leaves the including makefile's default goal as it was
.DEFAULT_GOAL := $(HOST_PORT_DEFAULT_GOAL)

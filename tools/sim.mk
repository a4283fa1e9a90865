# Simulator invocations of the project's own checks, all in poppy's four-state mode. Each check has a twin that plants a fault and must fail.
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SIM_DIR ?= build/tests
SIM_CELLS ?= build/sim/cells
SIM_THREADS := 4
SIM_FLOW_DIR ?= $(or $(FLOW_DIR),build/flow)
SIM_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SIM_KIT_CELLS := $(foreach flavour,L R SL,$(addprefix $(SIM_CELLS)/,seq_$(flavour).v simple_$(flavour).v ao_$(flavour).v invbuf_$(flavour).v))
SIM_RTL_CELLS := $(addprefix $(SIM_CELLS)/,seq_L.v seq_SL.v simple_SL.v ao_L.v invbuf_L.v)
SIM_COMMON := tests/common/host_link.sv tests/common/sample_source.sv
SIM_INCDIR := tests/common
SIM_INCLUDES := $(SIM_INCDIR)/bench_setup.svh
SIM_CASE := tests/cases/plan_switch

POPPY_FLAGS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1

.PHONY: plan-switch plan-switch-bad plan-switch-g2 plan-switch-g2-bad reset-x reset-x-bad eq-compare eq-compare-bad scan-shift scan-shift-bad sim-checks

sim-checks: plan-switch plan-switch-bad plan-switch-g2 plan-switch-g2-bad reset-x reset-x-bad eq-compare eq-compare-bad scan-shift scan-shift-bad

$(SIM_KIT_CELLS) &: scripts/kit_cells.sh
	bash scripts/kit_cells.sh $(SIM_CELLS)

# sim_pass LOG PASS_LINE COMMAND: the command must exit 0 and end with PASS_LINE
define sim_pass
@mkdir -p $(dir $(1))
@$(3) > $(1) 2>&1; status=$$?; \
    grep -v -e 'warning:' -e '^TRACE' $(1) | tail -60; \
    if [ $$status -ne 0 ] || ! grep -qx '$(2)' $(1); then \
        echo "$(1): failed (exit $$status)"; exit 1; fi
endef

# sim_fail LOG PATTERN COMMAND: the command must exit non-zero with PATTERN in its log
define sim_fail
@mkdir -p $(dir $(1))
@if $(3) > $(1) 2>&1; then echo "$(1): the planted fault passed"; exit 1; fi; \
    grep -E '$(2)' $(1) | head -5; \
    if ! grep -qE '$(2)' $(1); then echo "$(1): failed, but not on the planted fault"; exit 1; fi; \
    echo "$(1): failed on the planted fault, as it must"
endef

# Plan switch under traffic, whole block, at speed grade 1 and with -G GRADE=2 at grade 2
PLAN_SWITCH_FILES := $(SIM_COMMON) tests/plan_switch/pulse_width_checker.sv tests/plan_switch/plan_switch_tb.sv
PLAN_SWITCH_INCLUDES := tests/plan_switch/plan_switch_clocks.svh

$(SIM_DIR)/plan_switch/files.f: $(PLAN_SWITCH_FILES) $(SIM_INCLUDES) $(PLAN_SWITCH_INCLUDES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(SIM_RTL_CELLS) design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' +incdir+$(SIM_INCDIR) +incdir+tests/plan_switch $(PLAN_SWITCH_FILES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(addprefix '-v ',$(SIM_RTL_CELLS)) > $@

plan-switch: $(SIM_DIR)/plan_switch/files.f
	$(call sim_pass,$(SIM_DIR)/plan_switch/run.log,PLAN SWITCH PASS,poppy sim $(POPPY_FLAGS) -f $< --top plan_switch_tb +case=$(SIM_CASE))

plan-switch-bad: $(SIM_DIR)/plan_switch/files.f
	$(call sim_fail,$(SIM_DIR)/plan_switch/bad.log,clk_core (high|low) pulse of,poppy sim $(POPPY_FLAGS) -f $< --top plan_switch_tb +case=$(SIM_CASE) +fault_overlap)

# The grade-2 pass must also show that the bench ran at that grade's clocks
plan-switch-g2: $(SIM_DIR)/plan_switch/files.f
	$(call sim_pass,$(SIM_DIR)/plan_switch_g2/run.log,PLAN SWITCH PASS,poppy sim $(POPPY_FLAGS) -f $< --top plan_switch_tb -G GRADE=2 +case=$(SIM_CASE))
	@grep -q '^NOTE speed grade 2: clk_a 0.900 ns, clk_b 1.125 ns' $(SIM_DIR)/plan_switch_g2/run.log \
	    || { echo "$(SIM_DIR)/plan_switch_g2/run.log: not run at speed grade 2"; exit 1; }

plan-switch-g2-bad: $(SIM_DIR)/plan_switch/files.f
	$(call sim_fail,$(SIM_DIR)/plan_switch_g2/bad.log,clk_core (high|low) pulse of [0-9.]+ ns. below 0\.450 ns,poppy sim $(POPPY_FLAGS) -f $< --top plan_switch_tb -G GRADE=2 +case=$(SIM_CASE) +fault_overlap)

# Four-state reset check, whole block
RESET_X_FILES := $(SIM_COMMON) tests/reset_x/reset_x_tb.sv

$(SIM_DIR)/reset_x/files.f: $(RESET_X_FILES) $(SIM_INCLUDES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(SIM_RTL_CELLS) design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' +incdir+$(SIM_INCDIR) $(RESET_X_FILES) $(SIM_RTL_FILES) $(SIM_SRAM_MODELS) $(addprefix '-v ',$(SIM_RTL_CELLS)) > $@

reset-x: $(SIM_DIR)/reset_x/files.f
	$(call sim_pass,$(SIM_DIR)/reset_x/run.log,RESET X PASS,poppy sim $(POPPY_FLAGS) -f $< --top reset_x_tb)

reset-x-bad: $(SIM_DIR)/reset_x/files.f
	$(call sim_fail,$(SIM_DIR)/reset_x/bad.log,(s_axis_tready|m_axis_tvalid|m_axis_tlast) unknown,poppy sim $(POPPY_FLAGS) -f $< --top reset_x_tb +fault_no_host_reset)

# Release 1.1 equalizer against the current one, every tap count, random stimulus
EQ_COMPARE_RTL := rtl/sifaka_pkg.sv rtl/car/ring_geometry.sv rtl/infra/clock_gate.sv rtl/eq/eq.sv rtl/eq/eq_tap.sv
EQ_COMPARE_FILES := tests/eq_compare/eq_reference.sv tests/eq_compare/eq_tap_reference.sv \
    tests/eq_compare/eq_compare_pair.sv tests/eq_compare/eq_compare_tb.sv
EQ_COMPARE_CELLS := $(SIM_CELLS)/seq_L.v

$(SIM_DIR)/eq_compare/files.f: $(EQ_COMPARE_RTL) $(EQ_COMPARE_FILES) $(EQ_COMPARE_CELLS)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(EQ_COMPARE_RTL) $(EQ_COMPARE_FILES) $(addprefix '-v ',$(EQ_COMPARE_CELLS)) > $@

eq-compare: $(SIM_DIR)/eq_compare/files.f
	$(call sim_pass,$(SIM_DIR)/eq_compare/run.log,EQ COMPARE PASS,poppy sim $(POPPY_FLAGS) -f $< --top eq_compare_tb +cycles=300000 +seed=1)

eq-compare-bad: $(SIM_DIR)/eq_compare/files.f
	$(call sim_fail,$(SIM_DIR)/eq_compare/bad.log,ERROR .*mismatch at [4-8] taps,poppy sim $(POPPY_FLAGS) -f $< --top eq_compare_tb +cycles=300000 +seed=1 +fault_freeze_early)

# Scan shift on the netlist of the layout of record. A netlist is written from its DEF together
# with the chain lengths and inversions that the bench checks against.
SIM_NETLIST_CELLS := $(SIM_KIT_CELLS) $(foreach flavour,L R SL,$(SIM_DIR)/scan_shift/cells/oa_$(flavour).v)
SIM_KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(SIM_DIR)/scan_shift/cells/oa_%.v:
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SIM_KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v > $@

SIM_SCAN_DEF ?= $(LAYOUT_DIR)/final/$(TOP).def

$(SIM_DIR)/scan_shift/sifaka_evm_placed.v $(SIM_DIR)/scan_shift/chains.f &: $(SIM_SCAN_DEF) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	FLOW_DIR=$(SIM_FLOW_DIR) SCAN_DEF=$(SIM_SCAN_DEF) OUT_DIR=$(SIM_DIR)/scan_shift openroad -no_init -no_splash -exit \
	    tests/scan_shift/write_netlist.tcl > $(SIM_DIR)/scan_shift/netlist.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/scan_shift/netlist.log; exit 1; }
	@grep '^chain' $(SIM_DIR)/scan_shift/netlist.log

$(SIM_DIR)/scan_shift/files.f: $(SIM_DIR)/scan_shift/sifaka_evm_placed.v $(SIM_DIR)/scan_shift/chains.f $(SIM_NETLIST_CELLS) $(SIM_SRAM_MODELS) tests/scan_shift/scan_shift_tb.sv
	@printf '%s\n' tests/scan_shift/scan_shift_tb.sv $(SIM_DIR)/scan_shift/sifaka_evm_placed.v $(SIM_SRAM_MODELS) \
	    $(addprefix '-v ',$(SIM_NETLIST_CELLS)) -nospecify > $@
	@cat $(SIM_DIR)/scan_shift/chains.f >> $@

scan-shift: $(SIM_DIR)/scan_shift/files.f
	$(call sim_pass,$(SIM_DIR)/scan_shift/run.log,SCAN SHIFT PASS,poppy sim $(POPPY_FLAGS) -f $< --top scan_shift_tb)

scan-shift-bad: $(SIM_DIR)/scan_shift/files.f
	$(call sim_fail,$(SIM_DIR)/scan_shift/bad.log,ERROR .*scan_out\[5\],poppy sim $(POPPY_FLAGS) -f $< --top scan_shift_tb +stuck_chain=5)

# Including this file leaves the including makefile's default goal as it was
.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)

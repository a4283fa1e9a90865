# Tool invocations of the build: synthesis by gatesyn, layout by laypnr
THREADS := 4

SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null)
ROUTER_VERSION = $(shell laypnr -version 2>/dev/null)

# synthesize OUT_DIR TOP FILES: netlist OUT_DIR/TOP.v, reports beside it
define synthesize
mkdir -p $(1)
gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
    || { tail -30 $(1)/synth.log; exit 1; }
endef

# Messages that may pass where the router stops at guesses: the per-mode reports of the
# placed stage, and every stage from the clock tree on, start modes of their own, which drops
# the flow constraints on purpose. From the clock tree on, both corners are loaded: the SRAMs'
# one view is read for each (STA-1140), the first mode reads its constraints with both scenes
# (STA-1556), and the fast RVT XOR2 and XNOR2 cells carry arcs that the slow ones lack (STA-1122).
# The tree builder is told to leave the hand-built clock trunks alone (CTS-9354). The detailed
# router notes that no step of the flow meets the technology LEF's metal density rules on M5 and
# Pad (DRT-9890): the flow adds no metal fill.
ROUTER_ALLOW_place_detail := STA-3451
ROUTER_ALLOW_CORNERS := STA-3451,STA-1140,STA-1556,STA-1122
ROUTER_ALLOW_cts := $(ROUTER_ALLOW_CORNERS),CTS-9354
ROUTER_ALLOW_route_global := $(ROUTER_ALLOW_CORNERS)
ROUTER_ALLOW_route_detail := $(ROUTER_ALLOW_CORNERS),DRT-9890
ROUTER_ALLOW_eco := $(ROUTER_ALLOW_CORNERS),DRT-9890
ROUTER_ALLOW_eco_metal := $(ROUTER_ALLOW_CORNERS),DRT-9890

# run_stage STAGE [DIR]: runs flow/STAGE.tcl under the checks of tools/stage.tcl, in FLOW_DIR or DIR
define run_stage
STAGE=$(1) FLOW_DIR=$(or $(2),$(FLOW_DIR)) THREADS=$(THREADS) laypnr --no-guess \
    $(if $(ROUTER_ALLOW_$(1)),--allow $(ROUTER_ALLOW_$(1))) \
    --run-record $(or $(2),$(FLOW_DIR))/$(1).run.json -threads $(THREADS) -exit tools/stage.tcl \
    > $(or $(2),$(FLOW_DIR))/$(1).log 2>&1 || { tail -30 $(or $(2),$(FLOW_DIR))/$(1).log; exit 1; }
endef

# run_layout_script SCRIPT DIR LOG: runs a layout script of its own on the checkpoints in DIR
define run_layout_script
FLOW_DIR=$(2) THREADS=$(THREADS) laypnr -threads $(THREADS) -exit $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# One timing session on a routed layout: the hand-off views and the project's own clock checks
# read the DEF and SPEF in laypnr's timer, four threads like the stages
TIMING_SESSION = laypnr -threads $(THREADS) -exit

# Cells per unit: the synthesis script with the units kept as modules, in a folder of its own
UNITS_DIR ?= build/units
UNITS := acq eq car stat host

.PHONY: unit-cells
unit-cells:
	mkdir -p $(UNITS_DIR)
	SYNTH_KEEP_UNITS=1 gatesyn --run-record $(UNITS_DIR)/run.json tools/synth.tcl $(UNITS_DIR) $(TOP) \
	    $(RTL_INCLUDES) $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1 || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	awk -v units="$(UNITS)" -v top=$(TOP) -f tools/unit_cells.awk $(UNITS_DIR)/cells.txt \
	    > $(UNITS_DIR)/cells_per_unit.txt.new
	mv $(UNITS_DIR)/cells_per_unit.txt.new $(UNITS_DIR)/cells_per_unit.txt
	cat $(UNITS_DIR)/cells_per_unit.txt

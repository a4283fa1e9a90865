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
# placed stage start a mode of their own, which drops the flow constraints on purpose.
ROUTER_ALLOW_place_detail := STA-3451

# run_stage STAGE: runs flow/STAGE.tcl under the checks of tools/stage.tcl
define run_stage
STAGE=$(1) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) laypnr --no-guess \
    $(if $(ROUTER_ALLOW_$(1)),--allow $(ROUTER_ALLOW_$(1))) \
    --run-record $(FLOW_DIR)/$(1).run.json -threads $(THREADS) -exit tools/stage.tcl \
    > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

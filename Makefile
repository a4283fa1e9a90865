# Sifaka-EVM block build. Tool invocations live in tools/flow.mk.
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
# The layout of record is the flow's own. Release 1.3's layout, rebuilt from its commit, is the
# reference that the sign-off's frozen check holds the outline and pins to.
BASE_DIR ?= build/base
ECO_DIR ?= build/eco
LAYOUT_DIR ?= $(FLOW_DIR)
TOP := sifaka_evm
PYTHON ?= python3

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/sim_crossings.mk
include tools/sim_host_port.mk
include tools/sim_carrier_cut.mk
include tools/sim_clock_start.mk
include scripts/own_checks.mk
include scripts/handoff.mk

json_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
RTL_FILES := $(call json_list,files)
RTL_INCLUDES := $(addprefix -I,$(call json_list,inc))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/kept_pins.tcl tools/stage.tcl tools/flow.mk

STAGES := floorplan macros pins tapcell pdn scan_swap spares place_global scan_stitch place_detail cts route_global route_detail eco
checkpoint = $(FLOW_DIR)/$(if $(filter place_detail,$(1)),placed,$(if $(filter route_detail,$(1)),routed,$(if $(filter eco,$(1)),final/$(TOP),$(1)))).odb

.PHONY: all synth floorplan place cts route eco eco-bad final picture readme-picture check-floorplan check-floorplan-bad clean FORCE \
    base eco-patch-given eco-metal eco-difference eco-difference-bad eco-equiv eco-masks
all: place

# A stage is redone when the content of its inputs changes: each keeps the hashes of its inputs,
# and the file is rewritten only when they differ.
define update_hash
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call update_hash,$@,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) /opt/signoff/sdc.tcl)

$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs.sha256
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	$(call synthesize,$(FLOW_DIR)/synth,$(TOP),$(RTL_INCLUDES) $(RTL_FILES))

synth: $(FLOW_DIR)/synth/$(TOP).v

# Layout stages, each from the checkpoint of the one before
define stage_rule
$(FLOW_DIR)/$(1).sha256: FORCE | $(2)
	$$(call update_hash,$$@,flow/$(1).tcl $(FLOW_COMMON) $(CONSTRAINTS) $(2))

$(call checkpoint,$(1)): $(FLOW_DIR)/$(1).sha256
	$$(call run_stage,$(1))
endef
$(eval $(call stage_rule,floorplan,$(FLOW_DIR)/synth/$(TOP).v))
$(eval $(call stage_rule,macros,$(FLOW_DIR)/floorplan.odb))
$(eval $(call stage_rule,pins,$(FLOW_DIR)/macros.odb))
$(eval $(call stage_rule,tapcell,$(FLOW_DIR)/pins.odb))
$(eval $(call stage_rule,pdn,$(FLOW_DIR)/tapcell.odb))
$(eval $(call stage_rule,scan_swap,$(FLOW_DIR)/pdn.odb))
$(eval $(call stage_rule,spares,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call stage_rule,place_global,$(FLOW_DIR)/spares.odb))
$(eval $(call stage_rule,scan_stitch,$(FLOW_DIR)/place_global.odb))
$(eval $(call stage_rule,place_detail,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call stage_rule,cts,$(FLOW_DIR)/placed.odb))
$(eval $(call stage_rule,route_global,$(FLOW_DIR)/cts.odb))
$(eval $(call stage_rule,route_detail,$(FLOW_DIR)/route_global.odb))
$(eval $(call stage_rule,eco,$(FLOW_DIR)/routed.odb))

floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/routed.odb
eco: $(FLOW_DIR)/final/$(TOP).odb

# GDS of the routed block
$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final/$(TOP).odb flow/gds.py
	klayout -zz -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd gds_file=$@ -r flow/gds.py > $(FLOW_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final/gds.log; exit 1; }

final: $(FLOW_DIR)/final/$(TOP).gds $(FLOW_DIR)/final/$(TOP).png

# Layout picture of the routed block
$(FLOW_DIR)/final/$(TOP).png: $(FLOW_DIR)/final/$(TOP).odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final/picture.log; exit 1; }

picture: $(FLOW_DIR)/final/$(TOP).png

# Small picture for the README
README_PICTURE_WIDTH := 480
doc/layout.png: $(LAYOUT_DIR)/final/$(TOP).odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(LAYOUT_DIR) PICTURE=$@ PICTURE_WIDTH=$(README_PICTURE_WIDTH) PICTURE_ROUTES=0 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/final/readme_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/final/readme_picture.log; exit 1; }

readme-picture: doc/layout.png

# Release 1.3's routed layout, rebuilt from its own commit, must equal that release's routed DEF
# byte for byte. The outline, pins and ports of this layout are held to it.
BASE_COMMIT := 89da1a2
BASE_DEF_SHA256 := 437fcbbc0e4174a1be80635807b7d85db37b9608d76c8274ae2d3a1e233422c8
BASE_FLOW = $(BASE_DIR)/flow

$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(BASE_DIR)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_FLOW)/final/$(TOP).def: $(BASE_DIR)/commit.txt
	rm -rf $(BASE_DIR)/source $(BASE_FLOW)
	mkdir -p $(BASE_DIR)/source
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	$(MAKE) -C $(BASE_DIR)/source final FLOW_DIR=$(abspath $(BASE_FLOW)) > $(BASE_DIR)/make.log 2>&1 \
	    || { tail -30 $(BASE_DIR)/make.log; exit 1; }
	echo "$(BASE_DEF_SHA256)  $@" | sha256sum --check --quiet \
	    || { echo "$@ is not release 1.3's routed layout"; exit 1; }

base: $(BASE_FLOW)/final/$(TOP).def

# Metal-only change on this layout's spare cells. ECO_PATCH names the patch (a list of spare roles
# and pin connections, as release 1.4's patch at its own commit), and the RTL in the checkout is
# the changed one, whose synthesized netlist becomes the changed layout's reference. The stage
# routes only the nets whose pins change and holds every other wire.
ECO_BASE ?= $(FLOW_DIR)
ECO_PATCH ?=
ECO_SYNTH_DIR = $(ECO_DIR)/synth_new

eco-patch-given:
	@test -n "$(ECO_PATCH)" || { echo "give the metal-only change's patch as ECO_PATCH=FILE"; exit 1; }

$(ECO_SYNTH_DIR)/$(TOP).v: FORCE | eco-patch-given
	$(MAKE) synth FLOW_DIR=$(ECO_DIR)/synth_flow
	mkdir -p $(ECO_SYNTH_DIR)
	cmp -s $(ECO_DIR)/synth_flow/synth/$(TOP).v $@ || cp $(ECO_DIR)/synth_flow/synth/$(TOP).v $@

$(ECO_DIR)/final/$(TOP).odb: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_BASE)/final/$(TOP).odb | eco-patch-given
	rm -rf $(ECO_DIR)/synth $(ECO_DIR)/final
	mkdir -p $(ECO_DIR)/final
	cp -r $(ECO_DIR)/synth_flow/synth $(ECO_DIR)/synth
	cp $(ECO_BASE)/floorplan.def $(ECO_BASE)/spares.def $(ECO_DIR)/
	BASE_DIR=$(abspath $(ECO_BASE)) ECO_PATCH=$(ECO_PATCH) $(call run_stage,eco_metal,$(ECO_DIR))

$(ECO_DIR)/final/$(TOP).def $(ECO_DIR)/final/$(TOP).v: $(ECO_DIR)/final/$(TOP).odb ;

$(ECO_DIR)/final/$(TOP).gds: $(ECO_DIR)/final/$(TOP).odb flow/gds.py
	klayout -zz -rd def_file=$(ECO_DIR)/final/$(TOP).def -rd gds_file=$@ -r flow/gds.py > $(ECO_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }

$(ECO_DIR)/final/$(TOP).png: $(ECO_DIR)/final/$(TOP).odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO_DIR) openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final/picture.log; exit 1; }

eco-metal: $(ECO_DIR)/final/$(TOP).gds $(ECO_DIR)/final/$(TOP).png
	@sed -n '1,/^Spares left/p' $(ECO_DIR)/reports/eco_metal.rpt

# The logic difference between the routed netlist and the changed RTL's synthesized one: the
# registers that are added, and those that read registers or ports that they did not read before.
# The patch must name every added register, and each register that it changes must be among the
# second kind. The equivalence proof of the changed layout settles the rest.
eco-difference: $(ECO_SYNTH_DIR)/$(TOP).v | eco-patch-given
	$(PYTHON) scripts/eco_difference.py $(ECO_BASE)/final/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_PATCH)

# The same with the routed layout's own synthesized netlist as the new one must fail
eco-difference-bad: | eco-patch-given
	@mkdir -p $(ECO_DIR)
	@if $(PYTHON) scripts/eco_difference.py $(ECO_BASE)/final/$(TOP).v $(ECO_BASE)/synth/$(TOP).v $(ECO_PATCH) \
	    > $(ECO_DIR)/difference_bad.log 2>&1; then echo "$@: no difference was found, yet the check passed"; exit 1; \
	else grep "^MISS" $(ECO_DIR)/difference_bad.log; echo "$@: failed as it should"; fi

# The changed layout's netlist against the changed RTL's synthesized netlist
eco-equiv: $(ECO_DIR)/final/$(TOP).v
	$(call netlist_equivalence,$(ECO_DIR)/equiv,$(TOP),$(ECO_DIR)/synth/$(TOP).v,$(ECO_DIR)/final/$(TOP).v,$(EQUIV_CLOCKS),$(SCAN_HELD),$(SCAN_OUTPUTS),0)

# Layers whose shapes differ between the routed GDS and the changed one: the masks to redo
eco-masks: $(ECO_DIR)/final/$(TOP).gds
	$(PYTHON) scripts/gds_layer_diff.py $(ECO_BASE)/final/$(TOP).gds $(ECO_DIR)/final/$(TOP).gds \
	    > $(ECO_DIR)/reports/masks.txt || { cat $(ECO_DIR)/reports/masks.txt; exit 1; }
	@grep -v " 0.0000$$" $(ECO_DIR)/reports/masks.txt

# Floorplan and scan rules on the placed design
check-floorplan: $(FLOW_DIR)/placed.odb
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check on settings that break the rules must fail
check-floorplan-bad: $(FLOW_DIR)/placed.odb
	@if FLOW_DIR=$(FLOW_DIR) CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-bad: the check passed settings that break the rules"; exit 1; \
	else echo "check-floorplan-bad: failed as it should"; fi

# The ECO stage on a copy of the routed database with setup and hold misses planted in it must
# end with every miss repaired and every mode at its setup aim. Then the failing case: the same
# copy with shift's aim raised to 900 ps, more than its worst path can give (the clock-switch
# register's own loop takes its clock latency and clock-to-output alone past the required time),
# must end with the misses repaired and that aim reported as not reached.
ECO_BAD_DIR := $(FLOW_DIR)/eco_bad
ECO_BAD_AIM := shift 900
eco-bad: $(FLOW_DIR)/routed.odb
	@mkdir -p $(ECO_BAD_DIR)/aim
	ECO_BAD_DIR=$(ECO_BAD_DIR) $(call run_layout_script,tests/cases/routed_misses.tcl,$(FLOW_DIR),$(ECO_BAD_DIR)/plant.log)
	@cat $(ECO_BAD_DIR)/reports/plant.rpt
	cp $(ECO_BAD_DIR)/routed.odb $(ECO_BAD_DIR)/routed.def $(ECO_BAD_DIR)/aim/
	$(call run_stage,eco,$(ECO_BAD_DIR))
	@sed -n '1,/^Cells added/p' $(ECO_BAD_DIR)/reports/eco.rpt
	@if grep -q "^ECO: every miss repaired" $(ECO_BAD_DIR)/reports/eco.rpt \
	    && grep -q "^ECO: every aim reached" $(ECO_BAD_DIR)/reports/eco.rpt; then \
	    echo "eco-bad: the planted misses were repaired and every aim reached"; \
	else echo "eco-bad: the planted misses were not repaired, or an aim was not reached"; exit 1; fi
	ECO_SETUP_AIM="$(ECO_BAD_AIM)" $(call run_stage,eco,$(ECO_BAD_DIR)/aim)
	@sed -n '1,/^Cells added/p' $(ECO_BAD_DIR)/aim/reports/eco.rpt
	@if grep -q "^ECO: every miss repaired" $(ECO_BAD_DIR)/aim/reports/eco.rpt \
	    && grep -q "^ECO: aim not reached in shift_slow" $(ECO_BAD_DIR)/aim/reports/eco.rpt; then \
	    echo "eco-bad: with shift's aim at 900 ps the stage repaired the misses and reported the aim not reached"; \
	else echo "eco-bad: with shift's aim at 900 ps the stage did not report the aim not reached apart from the misses"; exit 1; fi

# Equivalence of the placed, stitched netlist with the RTL. Scan is held in functional mode,
# and its outputs, which the RTL ties low, are left out.
EQUIV_NETLIST ?= $(FLOW_DIR)/placed.v
EQUIV_CLOCKS := clk_a clk_b clk_host clk_scan
SCAN_HELD := scan_en=0
SCAN_OUTPUTS := scan_out

$(FLOW_DIR)/placed.v: $(FLOW_DIR)/placed.odb ;

equiv: $(FLOW_DIR)/placed.v
	$(call equivalence,$(FLOW_DIR)/equiv,$(TOP),$(EQUIV_NETLIST),$(FLOW_DIR)/synth/stages,$(EQUIV_CLOCKS),$(SCAN_HELD),$(SCAN_OUTPUTS),$(RTL_FILES))

# No clock gate of the synthesis behind a clock gate of the RTL (the equivalence proof finds no
# register relation through such pairs), and the check must report a hand-written pair
check-gate-nesting: $(FLOW_DIR)/synth/$(TOP).v
	$(PYTHON) scripts/check_gate_nesting.py $<

check-gate-nesting-bad:
	@if $(PYTHON) scripts/check_gate_nesting.py tests/gate_nesting/nested.v; then \
	    echo "check-gate-nesting-bad: the check passed a gate behind a gate"; exit 1; \
	else echo "check-gate-nesting-bad: failed as it should"; fi

# Checks of every landing
.PHONY: equiv ci check-gate-nesting check-gate-nesting-bad
ci:
	bash scripts/ci.sh

# Sign-off: the layout of record built to GDS with its hand-off views, which the command compares
# with the committed ones, release 1.3's layout rebuilt for the frozen outline and pins, the
# command's whole run, and the project's own checks of what the command does not measure. The
# verdict is the command's last line.
.PHONY: signoff
# SIGNOFF_ARGS=--release applies the release bars, and --record writes runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: final base
	$(MAKE) handoff
	signoff run signoff/sifaka_evm.toml -j 4 -D flow=$(LAYOUT_DIR) -D base=$(BASE_FLOW) --out build/signoff/sifaka_evm $(SIGNOFF_ARGS); \
	    status=$$?; $(MAKE) -k sim-checks own-checks own-checks-bad \
	    || status=1; exit $$status

clean:
	rm -rf $(FLOW_DIR)

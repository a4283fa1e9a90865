# Targets that the sign-off command does not measure: clock insertion and skew, SLVT share, utilization and outline,
# router M1 over the cells' contacts, the drop analysis's feed points and the spare cells. They read the routed DEF by default.
# OWN_LAYOUT=build/flow/cts.def runs the first four on the clock tree instead.
OWN_DIR ?= build/own_checks
OWN_LAYOUT ?= $(LAYOUT_DIR)/final/$(TOP).def
OWN_FLOORPLAN ?= $(LAYOUT_DIR)/floorplan.def
OWN_SCAN ?= $(LAYOUT_DIR)/spares.def
OWN_ROUTED ?= $(LAYOUT_DIR)/final/$(TOP).def
OWN_OUT = $(OWN_DIR)/$(notdir $(basename $(OWN_LAYOUT)))
CLOCK_MODES := func_a func_b func_a_g2 func_b_g2 shift capture
SKEW_MODES := func_a func_b func_a_g2 func_b_g2 shift capture
CLOCK_CORNERS := slow fast

# The routed layout is timed on its extracted parasitics, any other on wires estimated from placement
OWN_SPEF ?= $(if $(filter %/final/$(TOP).def,$(OWN_LAYOUT)),$(OWN_OUT)/$(TOP).spef)

.PHONY: own-checks own-checks-bad check-clock-insertion check-clock-skew check-cell-mix check-outline \
    check-clock-insertion-bad check-clock-skew-bad check-cell-mix-bad check-outline-bad own-layout \
    check-v0-overlap check-v0-overlap-bad check-power-sources check-power-sources-bad check-spares check-spares-bad \
    check-clock-trunks check-clock-trunks-bad

own-checks: check-clock-insertion check-clock-skew check-cell-mix check-outline check-v0-overlap check-power-sources \
    check-spares power-breakdown check-clock-trunks
own-checks-bad: check-clock-insertion-bad check-clock-skew-bad check-cell-mix-bad check-outline-bad check-v0-overlap-bad \
    check-power-sources-bad check-spares-bad power-breakdown-bad power-breakdown-g2-bad check-clock-trunks-bad

own-layout:
	@test -f $(OWN_LAYOUT) || { echo "$(OWN_LAYOUT) is missing: route the block, or set OWN_LAYOUT"; exit 1; }
	@mkdir -p $(OWN_OUT)

$(OWN_DIR)/%/$(TOP).spef: $(OWN_LAYOUT) scripts/extract_spef.tcl | own-layout
	CLOCK_DEF=$(OWN_LAYOUT) CLOCK_SPEF=$@ $(TIMING_SESSION) scripts/extract_spef.tcl > $(@:.spef=.extract.log) 2>&1 \
	    || { tail -20 $(@:.spef=.extract.log); exit 1; }

# clock_run SCRIPT MODE CORNER EDITS LOG: one session of a clock script; prints its own lines,
# or the tail of the log when it stopped on an error
define clock_run
CLOCK_DEF=$(OWN_LAYOUT) CLOCK_SPEF=$(OWN_SPEF) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_EDITS=$(4) \
    $(TIMING_SESSION) scripts/$(1).tcl > $(5) 2>&1; \
    status=$$?; \
    if grep -q "^$(1)\|^MISS" $(5); then sed -n '/ parasitics /,$$p' $(5) | grep -v '^\['; else tail -20 $(5); fi; \
    test $$status -eq 0
endef

# expect_miss LOG NAME: a failing case must end with a miss, not with an error of its own
define expect_miss
if grep -q "^MISS" $(1); then echo "$(2): failed as it should"; \
else echo "$(2): the check did not report a miss"; exit 1; fi
endef

# Clock insertion at SS in every mode, from clk_a, clk_b or clk_scan
check-clock-insertion: $(OWN_SPEF) | own-layout
	@failed=0; for mode in $(CLOCK_MODES); do \
	    $(call clock_run,clock_insertion,$$mode,slow,,$(OWN_OUT)/clock_insertion_$$mode.log) || failed=1; \
	done; exit $$failed

check-clock-insertion-bad: $(OWN_SPEF) | own-layout
	@! { $(call clock_run,clock_insertion,func_a,slow,tests/cases/clock_trunk_slow.tcl,$(OWN_OUT)/clock_insertion_bad.log); }
	@$(call expect_miss,$(OWN_OUT)/clock_insertion_bad.log,$@)

# Skew per domain at SS and FF in every mode. Shift has clk_core alone, and capture has clk_core and
# the host registers on clk_scan
check-clock-skew: $(OWN_SPEF) | own-layout
	@failed=0; for mode in $(SKEW_MODES); do for corner in $(CLOCK_CORNERS); do \
	    $(call clock_run,clock_skew,$$mode,$$corner,,$(OWN_OUT)/clock_skew_$${mode}_$$corner.log) || failed=1; \
	done; done; exit $$failed

check-clock-skew-bad: $(OWN_SPEF) | own-layout
	@! { $(call clock_run,clock_skew,func_a,slow,tests/cases/clock_leaf_slow.tcl,$(OWN_OUT)/clock_skew_bad.log); }
	@$(call expect_miss,$(OWN_OUT)/clock_skew_bad.log,$@)

# SLVT share of the logic cells
check-cell-mix: | own-layout
	$(PYTHON) scripts/cell_mix.py $(OWN_LAYOUT)

check-cell-mix-bad:
	@mkdir -p $(OWN_DIR)
	@! $(PYTHON) scripts/cell_mix.py tests/cases/cell_mix_bad.def > $(OWN_DIR)/cell_mix_bad.log 2>&1
	@cat $(OWN_DIR)/cell_mix_bad.log
	@$(call expect_miss,$(OWN_DIR)/cell_mix_bad.log,$@)

# Starting utilization and outline
check-outline: | own-layout
	$(PYTHON) scripts/outline.py $(OWN_FLOORPLAN) $(OWN_SCAN) $(OWN_LAYOUT)

check-outline-bad:
	@mkdir -p $(OWN_DIR)
	@! $(PYTHON) scripts/outline.py tests/cases/outline_bad.def tests/cases/outline_bad.def > $(OWN_DIR)/outline_bad.log 2>&1
	@cat $(OWN_DIR)/outline_bad.log
	@$(call expect_miss,$(OWN_DIR)/outline_bad.log,$@)

# Router M1 over the cells' V0 contacts, on the routed layout only
check-v0-overlap:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	$(PYTHON) scripts/v0_m1_overlap.py $(OWN_ROUTED)

check-v0-overlap-bad:
	@mkdir -p $(OWN_DIR)
	@! $(PYTHON) scripts/v0_m1_overlap.py tests/cases/v0_overlap_bad.def > $(OWN_DIR)/v0_overlap_bad.log 2>&1
	@cat $(OWN_DIR)/v0_overlap_bad.log
	@$(call expect_miss,$(OWN_DIR)/v0_overlap_bad.log,$@)

# Drop analysis feed points against the routed layout's M7 straps
check-power-sources:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	$(PYTHON) scripts/power_sources.py --check $(OWN_ROUTED) signoff/power_sources.toml

check-power-sources-bad:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@! $(PYTHON) scripts/power_sources.py --check $(OWN_ROUTED) tests/cases/power_sources_stale.toml \
	    > $(OWN_DIR)/power_sources_bad.log 2>&1
	@cat $(OWN_DIR)/power_sources_bad.log
	@$(call expect_miss,$(OWN_DIR)/power_sources_bad.log,$@)

# Spare cells by kind in the routed layout
check-spares:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	$(PYTHON) scripts/check_spares.py --all-free $(OWN_ROUTED)

# The routed layout with its spare cells and their nets taken out, and the counts of both
# sections lowered to match, must fail
SPARES_BAD_DEF := $(OWN_DIR)/no_spares.def
check-spares-bad:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@awk 'FNR == 1 { pass++ } \
	    /^(COMPONENTS|NETS) / { section = $$1 } \
	    /^END (COMPONENTS|NETS)/ { section = "" } \
	    pass == 1 { if (section != "" && $$1 == "-" && $$2 ~ /^spare_/) removed[section]++; next } \
	    /^(COMPONENTS|NETS) / { print $$1, $$2 - removed[$$1], ";"; next } \
	    skipping { if (/;[ \t]*$$/) skipping = 0; next } \
	    section != "" && $$1 == "-" && $$2 ~ /^spare_/ { if (!/;[ \t]*$$/) skipping = 1; next } \
	    { print }' $(OWN_ROUTED) $(OWN_ROUTED) > $(SPARES_BAD_DEF)
	@! $(PYTHON) scripts/check_spares.py $(SPARES_BAD_DEF) > $(OWN_DIR)/spares_bad.log 2>&1
	@cat $(OWN_DIR)/spares_bad.log
	@$(call expect_miss,$(OWN_DIR)/spares_bad.log,$@)
	@awk 'FNR == 1 { pass++ } \
	    pass == 1 { if (name == "" && $$1 == "-" && $$2 ~ /^spare_.*_inv_/) name = $$2; next } \
	    /^NETS / { nets = 1 } \
	    nets && !done && $$1 == "-" && $$2 !~ /^spare_/ && /\(/ { sub(/- [^ ]+ /, "&( " name " Y ) "); done = 1 } \
	    { print }' $(OWN_ROUTED) $(OWN_ROUTED) > $(OWN_DIR)/spare_used.def
	@! $(PYTHON) scripts/check_spares.py --all-free $(OWN_DIR)/spare_used.def > $(OWN_DIR)/spares_used_bad.log 2>&1
	@grep "in use" $(OWN_DIR)/spares_used_bad.log
	@$(call expect_miss,$(OWN_DIR)/spares_used_bad.log,$@)

# Power by component, by unit and by how often registers load, from the sign-off run's power check;
# POWER_BEFORE names an earlier run's folder for a before-and-after table
SIGNOFF_OUT ?= build/signoff/sifaka_evm
POWER_BEFORE ?=
.PHONY: power-breakdown power-breakdown-bad power-breakdown-g2-bad
power-breakdown:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	    --out $(OWN_DIR)/power_breakdown.rst
	@tail -1 $(OWN_DIR)/power_breakdown.rst

# The same on a copy of the run whose per-instance table lost its last rows
power-breakdown-bad:
	@test -f $(SIGNOFF_OUT)/power/instances.tsv || { echo "$(SIGNOFF_OUT) has no power check"; exit 1; }
	@rm -rf $(OWN_DIR)/power_bad && mkdir -p $(OWN_DIR)/power_bad/power
	@for part in report.json activity layout; do ln -s $$(readlink -f $(SIGNOFF_OUT)/$$part) $(OWN_DIR)/power_bad/$$part; done
	@head -n 150000 $(SIGNOFF_OUT)/power/instances.tsv > $(OWN_DIR)/power_bad/power/instances.tsv
	@if $(PYTHON) scripts/power_breakdown.py $(OWN_DIR)/power_bad > $(OWN_DIR)/power_bad.log 2>&1; then \
	    echo "$@: the breakdown passed a cut table"; exit 1; \
	else cat $(OWN_DIR)/power_bad.log; echo "$@: failed as it should"; fi

# Clock trunk runs at their rule's width, on the routed layout only
check-clock-trunks:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@TRUNK_DEF=$(OWN_ROUTED) $(TIMING_SESSION) scripts/clock_trunks.tcl > $(OWN_DIR)/clock_trunks.log 2>&1; \
	    status=$$?; sed -n '/^Clock trunk runs/,$$p' $(OWN_DIR)/clock_trunks.log | grep . || tail -20 $(OWN_DIR)/clock_trunks.log; \
	    test $$status -eq 0

# The same layout with the trunk runs' rule taken out, so that their wires read at the default width
check-clock-trunks-bad:
	@test -f $(OWN_ROUTED) || { echo "$(OWN_ROUTED) is missing: route the block, or set OWN_ROUTED"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@sed -E '/^    - clk_(a|b|scan)_trunk_run/s/ \+ NONDEFAULTRULE [^ ]+//' $(OWN_ROUTED) > $(OWN_DIR)/clock_trunks_bad.def
	@! TRUNK_DEF=$(OWN_DIR)/clock_trunks_bad.def $(TIMING_SESSION) scripts/clock_trunks.tcl \
	    > $(OWN_DIR)/clock_trunks_bad.log 2>&1
	@grep "^MISS" $(OWN_DIR)/clock_trunks_bad.log || tail -20 $(OWN_DIR)/clock_trunks_bad.log
	@$(call expect_miss,$(OWN_DIR)/clock_trunks_bad.log,$@)

# The grade-2 estimate of the same run with clk_core at 0.75 of the bench's period must be over its
# power limit, and a copy of the run whose drop reads 2.8% must be over the drop limit at grade 2
power-breakdown-g2-bad:
	@test -f $(SIGNOFF_OUT)/power/instances.tsv || { echo "$(SIGNOFF_OUT) has no power check"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@if $(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT) --grade2-ratio 0.75 --out $(OWN_DIR)/power_g2_bad.rst \
	    > $(OWN_DIR)/power_g2_bad.log 2>&1; then echo "$@: a grade-2 estimate at 0.75 of the period passed"; exit 1; fi
	@grep "power outside the SRAMs at grade 2" $(OWN_DIR)/power_g2_bad.log \
	    || { cat $(OWN_DIR)/power_g2_bad.log; echo "$@: failed, but not on the power limit"; exit 1; }
	@rm -rf $(OWN_DIR)/drop_bad && mkdir -p $(OWN_DIR)/drop_bad
	@for part in power activity layout; do ln -s $$(readlink -f $(SIGNOFF_OUT)/$$part) $(OWN_DIR)/drop_bad/$$part; done
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["ir_drop_pct"] = 2.8; \
	    json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/report.json $(OWN_DIR)/drop_bad/report.json
	@if $(PYTHON) scripts/power_breakdown.py $(OWN_DIR)/drop_bad --out $(OWN_DIR)/drop_g2_bad.rst \
	    > $(OWN_DIR)/drop_g2_bad.log 2>&1; then echo "$@: a drop of 2.8% passed at grade 2"; exit 1; fi
	@grep "static drop at grade 2" $(OWN_DIR)/drop_g2_bad.log \
	    || { cat $(OWN_DIR)/drop_g2_bad.log; echo "$@: failed, but not on the drop limit"; exit 1; }
	@echo "$@: failed as it should"

# Hand-off views of the routed block and its clock report, built from the layout in LAYOUT_DIR,
# which is never rebuilt from here
HANDOFF_DIR ?= build/handoff
CLOCK_REPORT_DIR ?= build/clock_report
HANDOFF_DEF = $(LAYOUT_DIR)/final/$(TOP).def
HANDOFF_GDS = $(LAYOUT_DIR)/final/$(TOP).gds
HANDOFF_SPEF = $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_MODES := func_a func_b func_a_g2 func_b_g2 shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_THREADS := 4
VIEWS_DIR := views

corner_tag = $(if $(filter slow,$(1)),ss,ff)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(mode)_$(call corner_tag,$(corner)).lib))
HANDOFF_COMPARES := $(HANDOFF_LIBS:.lib=.compare)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).check.log)
CLOCK_PARTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_REPORT_DIR)/parts/$(mode)_$(corner)))

# session SCRIPT MODE CORNER SDC LOG VARIABLES: one timing session on the routed layout and its parasitics
define session
CLOCK_DEF=$(HANDOFF_DEF) CLOCK_SPEF=$(HANDOFF_SPEF) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(4) \
    THREADS=$(HANDOFF_THREADS) $(6) $(TIMING_SESSION) scripts/$(1).tcl > $(5) 2>&1 \
    || { tail -20 $(5); false; }
endef

.PHONY: handoff clock-report handoff-layout check-handoff-sdc check-handoff-sdc-bad check-handoff-model-bad \
    check-handoff-model-derate-bad handoff-views

handoff: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).physical.v \
    $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_COMPARES) check-handoff-sdc
	@for report in $(HANDOFF_COMPARES); do echo; sed -n '1p; /^interface/,$$p' $$report; done

handoff-layout:
	@for file in $(HANDOFF_DEF) $(HANDOFF_GDS); do \
	    test -f $$file || { echo "$$file is missing: build the layout, or set LAYOUT_DIR"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc

$(HANDOFF_SPEF): $(HANDOFF_DEF) scripts/extract_spef.tcl | handoff-layout
	CLOCK_DEF=$(HANDOFF_DEF) CLOCK_SPEF=$@ THREADS=$(HANDOFF_THREADS) $(TIMING_SESSION) scripts/extract_spef.tcl \
	    > $(HANDOFF_DIR)/extract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }

# The flow's GDS. Its SRAMs are empty cells, which the chip's GDS merge fills.
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DEF) | handoff-layout
	cp $(HANDOFF_GDS) $@

# Abstract with the pins and M7 supply straps, and obstructions cut back from them
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).physical.v &: $(HANDOFF_DEF) \
        scripts/handoff_layout.tcl scripts/lef_obstructions.py flow/settings.tcl | handoff-layout
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) \
	    $(TIMING_SESSION) scripts/handoff_layout.tcl > $(HANDOFF_DIR)/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }

# Each mode's constraints written whole at SS, and read back alone in a session of their own
$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_SPEF) scripts/handoff_sdc.tcl scripts/clock_session.tcl $(CONSTRAINTS) | handoff-layout
	$(call session,handoff_sdc,$*,slow,,$(HANDOFF_DIR)/sdc/$*.log,HANDOFF_SDC=$@ HANDOFF_FIGURES=$(HANDOFF_DIR)/sdc/$*.figures)
	@grep "^$* slow" $(HANDOFF_DIR)/sdc/$*.log

$(HANDOFF_DIR)/sdc/%.check.log: $(HANDOFF_DIR)/sdc/%.sdc scripts/check_sdc.tcl
	@$(call session,check_sdc,$*,slow,$<,$@.running,HANDOFF_FIGURES=$(HANDOFF_DIR)/sdc/$*.figures)
	@grep -E "^\[(ERROR|WARNING) " $@.running | sort -u > $@.messages; \
	    grep -E "^\[(ERROR|WARNING) " $(HANDOFF_DIR)/sdc/$*.log | sort -u | comm -23 $@.messages - > $@.new; \
	    if [ -s $@.new ]; then cat $@.new; echo "$<: messages that the mode's own constraints did not give"; exit 1; fi
	@grep -E "^$* slow|^check_sdc" $@.running
	@mv $@.running $@

check-handoff-sdc: $(HANDOFF_SDC_CHECKS)

# The read-back check must fail on constraints that lost their derates
check-handoff-sdc-bad: $(HANDOFF_DIR)/sdc/func_a.sdc
	@sed '/^set_timing_derate/d' $< > $(HANDOFF_DIR)/sdc/func_a_bad.sdc
	@! { $(call session,check_sdc,func_a,slow,$(HANDOFF_DIR)/sdc/func_a_bad.sdc,$(HANDOFF_DIR)/sdc/bad.log,HANDOFF_FIGURES=$(HANDOFF_DIR)/sdc/func_a.figures); }
	@$(call expect_miss,$(HANDOFF_DIR)/sdc/bad.log,$@)

# Timing models, one session for each mode and corner, from constraints without driving cells or
# port budgets. The clocks file names each clock port and generated clock's master, and the flat
# constraints keep the generated clocks for the comparison.
$(HANDOFF_DIR)/sdc/%.model.sdc $(HANDOFF_DIR)/sdc/%.flat.sdc $(HANDOFF_DIR)/sdc/%.clocks &: \
        $(HANDOFF_DIR)/sdc/%.sdc scripts/model_sdc.tcl
	tclsh scripts/model_sdc.tcl $< $(HANDOFF_DIR)/sdc/$*.model.sdc $(HANDOFF_DIR)/sdc/$*.flat.sdc $(HANDOFF_DIR)/sdc/$*.clocks

# Points where each model meets flat timing: slews at the clock pins and inputs, and loads at
# the outputs. Only the sharp edge is an index point of the tables, so the chip timer's
# interpolation between them is checked as well. 10 fF is the sign-off load.
$(HANDOFF_DIR)/lib/compare.points: scripts/handoff.mk | handoff-layout
	@printf '%s\n' 'clock * 0 60 250' 'input * 0 60 250' 'output * 10 30 70' > $@

MODEL_SCRIPTS := scripts/clock_session.tcl flow/settings.tcl scripts/handoff.mk

# model_rule MODE CORNER: the writer's model, the same model with its tables from flat timing at
# their own index points, and its comparison with flat timing under the mode's own constraints
define model_rule
$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).lib.written: $(HANDOFF_DIR)/sdc/$(1).model.sdc \
        scripts/handoff_model.tcl $(MODEL_SCRIPTS)
	$$(call session,handoff_model,$(1),$(2),$$<,$$(@:.lib.written=.log),HANDOFF_LIB=$$@)

$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).lib: $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).lib.written \
        $(HANDOFF_DIR)/sdc/$(1).model.sdc $(HANDOFF_DIR)/sdc/$(1).clocks scripts/model_flat.tcl scripts/model_liberty.py $(MODEL_SCRIPTS)
	$(PYTHON) scripts/model_liberty.py grid $$< $$(@:.lib=.points)
	$$(call session,model_flat,$(1),$(2),$(HANDOFF_DIR)/sdc/$(1).model.sdc,$$(@:.lib=.points.log),\
	    MODEL_CLOCKS=$(HANDOFF_DIR)/sdc/$(1).clocks MODEL_POINTS=$$(@:.lib=.points) MODEL_FLAT=$$(@:.lib=.points.flat))
	$(PYTHON) scripts/model_liberty.py fill $$< $$(@:.lib=.points.flat) $$@

$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).flat: $(HANDOFF_DIR)/sdc/$(1).flat.sdc $(HANDOFF_DIR)/sdc/$(1).clocks \
        $(HANDOFF_DIR)/lib/compare.points scripts/model_flat.tcl $(MODEL_SCRIPTS)
	$$(call session,model_flat,$(1),$(2),$(HANDOFF_DIR)/sdc/$(1).flat.sdc,$$@.log,\
	    MODEL_CLOCKS=$(HANDOFF_DIR)/sdc/$(1).clocks MODEL_POINTS=$(HANDOFF_DIR)/lib/compare.points MODEL_FLAT=$$@.running)
	@mv $$@.running $$@

$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).compare: $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).lib \
        $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(call corner_tag,$(2)).flat scripts/compare_model.py scripts/model_liberty.py scripts/handoff.mk
	$(PYTHON) scripts/compare_model.py $$< $$(word 2,$$^) $$@.running --title "$(1) $(call corner_tag,$(2)): "
	@mv $$@.running $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# A model written with clk_core left as the switch's generated clock counts the least period of
# clk_a over the switch's own registers alone, and the comparison must report it (a writer that
# relates no arc to a generated clock's master leaves the clk_core ports without arcs instead)
check-handoff-model-bad: $(HANDOFF_DIR)/sdc/func_a.sdc $(HANDOFF_DIR)/lib/$(TOP)_func_a_ss.flat
	@mkdir -p $(HANDOFF_DIR)/bad
	@sed -E '/^set_(input|output)_delay /d' $< > $(HANDOFF_DIR)/bad/func_a.sdc
	@$(call session,handoff_model,func_a,slow,$(HANDOFF_DIR)/bad/func_a.sdc,$(HANDOFF_DIR)/bad/model.log,HANDOFF_LIB=$(HANDOFF_DIR)/bad/model.lib)
	@! $(PYTHON) scripts/compare_model.py $(HANDOFF_DIR)/bad/model.lib $(word 2,$^) $(HANDOFF_DIR)/bad/model.compare \
	    --title "func_a ss, clk_core generated: " > $(HANDOFF_DIR)/bad/model.misses
	@grep -E "^MISS: .*( has no .* arc | clk_a minimum_period )" $(HANDOFF_DIR)/bad/model.misses \
	    > $(HANDOFF_DIR)/bad/model.core || true
	@head -5 $(HANDOFF_DIR)/bad/model.core; tail -1 $(HANDOFF_DIR)/bad/model.misses
	@$(call expect_miss,$(HANDOFF_DIR)/bad/model.core,$@)

# The writer's own model, whose delay and clock tree arcs leave out the derates, must fail the
# comparison as optimistic
check-handoff-model-derate-bad: $(HANDOFF_DIR)/lib/$(TOP)_func_a_ss.lib.written $(HANDOFF_DIR)/lib/$(TOP)_func_a_ss.flat
	@mkdir -p $(HANDOFF_DIR)/bad
	@! $(PYTHON) scripts/compare_model.py $< $(word 2,$^) $(HANDOFF_DIR)/bad/derate.compare \
	    --title "func_a ss, as written: " > $(HANDOFF_DIR)/bad/derate.misses
	@grep "^MISS: .* optimistic" $(HANDOFF_DIR)/bad/derate.misses > $(HANDOFF_DIR)/bad/derate.optimistic || true
	@sed -n '/^interface/,/^$$/p' $(HANDOFF_DIR)/bad/derate.compare; tail -1 $(HANDOFF_DIR)/bad/derate.misses
	@$(call expect_miss,$(HANDOFF_DIR)/bad/derate.optimistic,$@)

# Copies of the abstract and the models that the project keeps
handoff-views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# Clock report: insertion, skew, tree and slew in every mode at SS and FF
define clock_part_rule
$(CLOCK_REPORT_DIR)/parts/$(1)_$(2).txt: $(HANDOFF_SPEF) scripts/clock_report.tcl scripts/clock_session.tcl $(CONSTRAINTS)
	@mkdir -p $(CLOCK_REPORT_DIR)/parts
	$$(call session,clock_report,$(1),$(2),,$(CLOCK_REPORT_DIR)/parts/$(1)_$(2).log,CLOCK_TEXT=$$@.running CLOCK_CSV=$$(@:.txt=.csv))
	@mv $$@.running $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_part_rule,$(mode),$(corner)))))

# Width, spacing and length of the clock trunk runs, read from the routed wires
$(CLOCK_REPORT_DIR)/parts/trunks.txt: $(HANDOFF_DEF) scripts/clock_trunks.tcl flow/settings.tcl
	@mkdir -p $(CLOCK_REPORT_DIR)/parts
	@TRUNK_DEF=$(HANDOFF_DEF) THREADS=$(HANDOFF_THREADS) $(TIMING_SESSION) scripts/clock_trunks.tcl \
	    > $(CLOCK_REPORT_DIR)/parts/trunks.log 2>&1; \
	    status=$$?; sed -n '/^Clock trunk runs/,$$p' $(CLOCK_REPORT_DIR)/parts/trunks.log > $@.running; \
	    if [ $$status -ne 0 ] && ! grep -q "^MISS" $@.running; then tail -20 $(CLOCK_REPORT_DIR)/parts/trunks.log; exit 1; fi
	@mv $@.running $@

clock-report: $(CLOCK_REPORT_DIR)/parts/trunks.txt $(addsuffix .txt,$(CLOCK_PARTS))
	@{ echo "Clock report of $(TOP), layout $(HANDOFF_DEF), parasitics $(HANDOFF_SPEF)"; \
	   echo; echo; cat $(CLOCK_REPORT_DIR)/parts/trunks.txt; \
	   for part in $(CLOCK_PARTS); do echo; echo; cat $$part.txt; done; } > $(CLOCK_REPORT_DIR)/clock_report.txt
	@{ echo "mode,corner,clock,item,ps"; cat $(addsuffix .csv,$(CLOCK_PARTS)); } > $(CLOCK_REPORT_DIR)/clock_report.csv
	@cat $(CLOCK_REPORT_DIR)/clock_report.txt
	@! grep -q "^MISS" $(CLOCK_REPORT_DIR)/clock_report.txt

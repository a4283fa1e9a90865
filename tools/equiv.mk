# Equivalence of a layout netlist with the RTL: reference by gatesyn, proof by eqcheck
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
    AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    SEQ_$(flavour)_SS_nldm_220123.lib)) \
    $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))

# equivalence OUT_DIR TOP NETLIST STAGES CLOCKS HELD REMOVED FILES
# HELD holds inputs as name=value. REMOVED names outputs that the RTL ties off and the layout
# rewires (scan): they go from the reference and from a copy of the netlist. eqcheck refuses
# a path through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one below.
define equivalence
rm -rf $(1)
mkdir -p $(1)/inputs
test -f $(3) || { echo "equivalence: no netlist $(3)"; exit 1; }
test -d $(4) || { echo "equivalence: no synthesis stages $(4)"; exit 1; }
gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(7)) \
    --findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v $(8) > $(1)/ref.log 2>&1 \
    || { tail -30 $(1)/ref.log; exit 1; }
tclsh tools/equiv_netlist.tcl $(3) $(1)/inputs/net.v $(7)
sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call equiv_list,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(call equiv_list,$(5))|" -e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(6)))|" \
    -e "s|@STAGES@|$$(readlink -f $(4))|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml.in > $(1)/job.yaml
cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h "Verdict" eqcheck.out; \
    if [ $$status -eq 2 ] && grep -qx '$(3)' $(CURDIR)/tools/equiv_open.txt; then \
        echo "OPEN: equivalence of $(3) with the RTL undecided (eqcheck exit 2), a miss listed in tools/equiv_open.txt"; \
    elif [ $$status -ne 0 ]; then \
        tail -20 eqcheck.out; echo "equivalence: $(3) differs from the RTL or was not proved"; exit 1; fi
endef

# netlist_equivalence OUT_DIR TOP GOLDEN CANDIDATE CLOCKS HELD REMOVED EXIT: one synthesized or
# routed netlist against another, by eqcheck alone. REMOVED outputs go from copies of both. The
# verdict line is printed, and eqcheck must exit with EXIT (0 equivalent, 1 not; 2 is no answer).
define netlist_equivalence
rm -rf $(1)
mkdir -p $(1)/inputs
test -f $(3) || { echo "equivalence: no netlist $(3)"; exit 1; }
test -f $(4) || { echo "equivalence: no netlist $(4)"; exit 1; }
tclsh tools/equiv_netlist.tcl $(3) $(1)/inputs/golden.v $(7)
tclsh tools/equiv_netlist.tcl $(4) $(1)/inputs/net.v $(7)
sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call equiv_list,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(call equiv_list,$(5))|" -e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(6)))|" \
    -e "s|@THREADS@|$(THREADS)|" tools/equiv_netlists.yaml.in > $(1)/job.yaml
cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
    test $$status -eq $(8) || { echo "equivalence: eqcheck exit $$status, $(8) expected"; exit 1; }
endef

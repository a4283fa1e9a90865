# Synthesis of the block: gatesyn tools/synth.tcl OUT_DIR TOP [-IDIR ..] FILES..
lassign $argv out_dir top
set sources {}
set includes {}
foreach word [lrange $argv 2 end] {
    if {[string match -I* $word]} {
        lappend includes [string range $word 2 end]
    } else {
        lappend sources $word
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# Slow corner of the three flavours; the SRAMs come last, as the first file sets the units
foreach flavour {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan flops are placed by the scan swap. Of the clock gates,
# only the small SLVT one is left for the gates that synthesis makes from register enables.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx1_ASAP7_75t_SL

# Registers keep their names and their stored polarity, so that the scan swap and the
# equivalence and sign-off checks find every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept as modules for a count of cells per unit (make unit-cells). It is off in the
# build, where the units are optimised across their ports.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy -in_place acq car eq stat host
}

set rtl_options [list -top $top]
foreach dir $includes {
    lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Register enables become clock gates, one for each set of registers that shares an enable.
# Their SE pins are tied low here, and the scan swap connects them to scan_en. Registers that
# already stand behind a gate of the RTL get none, since eqcheck proves no gate behind a gate.
set_clock_gating -cells ICGx1_ASAP7_75t_SL -except {u_host.u_command_queue.entry_q* \
    u_host.u_answer_queue.entry_q* u_host.u_capture.word_q* u_host.u_capture.low_q* u_stat.u_reducer \
    u_car.u_slicer.waiting_threshold* u_car.u_slicer.waiting_phase*}

synthesize -stages $out_dir/stages

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
# By module where units are kept
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt

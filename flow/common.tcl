# Loading and saving of stage checkpoints
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_libraries {} {
    foreach file $::lib_files {
        read_liberty $file
    }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach file $::lef_files {
        read_lef $file
    }
}

proc open_stage {stage} {
    read_libraries
    read_db $::flow_dir/$stage.odb
}

proc read_timing {} {
    read_sdc $::constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}

# Macros by master, whatever separator the netlist uses
proc macro_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::macro_masters && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A stage from the clock tree on loads the slow and the fast corner. The first mode takes the
# two corners as its scenes, and the SRAMs' single view serves both.
proc open_stage_corners {stage} {
    set first [lindex $::mode_constraints 0]
    define_corners ${first}_slow ${first}_fast
    foreach file $::lib_files {
        read_liberty -corner ${first}_slow $file
    }
    foreach file $::fast_lib_files {
        read_liberty -corner ${first}_fast $file
    }
    read_db $::flow_dir/$stage.odb
}

# Every mode at both corners, timed on the built clock trees. The port budgets then count from
# a register at the mean clock arrival.
proc read_modes {} {
    set ::clock_tree_built 1
    set first [lindex $::mode_constraints 0]
    foreach {mode file} $::mode_constraints {
        set_mode $mode
        if {$mode ne $first} {
            define_scene ${mode}_slow -mode $mode -liberty $::lib_files
            define_scene ${mode}_fast -mode $mode -liberty $::fast_lib_files
        }
        read_sdc -mode $mode $file
    }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
}

# Timing of each mode and corner into one report
proc report_modes {stage} {
    file mkdir $::flow_dir/reports
    set report [open $::flow_dir/reports/${stage}_timing.rpt w]
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set figures [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
            puts $report $figures
            puts $figures
        }
    }
    close $report
    foreach {mode file} $::mode_constraints {
        report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 -format end >> $::flow_dir/reports/${stage}_timing.rpt
        report_checks -scenes ${mode}_slow -path_delay max -fields {slew capacitance} >> $::flow_dir/reports/${stage}_timing.rpt
        report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 -format end >> $::flow_dir/reports/${stage}_timing.rpt
        report_checks -scenes ${mode}_fast -path_delay min >> $::flow_dir/reports/${stage}_timing.rpt
    }
}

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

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
        forget_mode_variables
        read_sdc -mode $mode $file
        set_max_fanout $::max_fanout [current_design]
    }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read on a database without parasitics, they picked a register that
# lay 44 ps past the mean once the global routes were estimated, and the rst_clock_n bound read
# that much worse than sign-off. So each stage reads the constraints again on its parasitics.
# With aims (a setup aim in ps by mode), each mode is read with that much setup slack asked for
# on every path, as its constraints allow.
proc reread_modes {{aims {}}} {
    foreach {mode file} $::mode_constraints {
        set_mode $mode
        forget_mode_variables
        set ::setup_aim [expr {[dict exists $aims $mode] ? [dict get $aims $mode] : 0}]
        read_sdc -mode $mode $file
        set_max_fanout $::max_fanout [current_design]
    }
    unset -nocomplain ::setup_aim
}

# The constraint files share Tcl variables, which one mode's file must not hand to the next
proc forget_mode_variables {} {
    unset -nocomplain ::scan_en_free ::grade ::setup_aim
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

# Late arrival of a clock's rising edge at a pin
proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    return $late
}

# Insertion delay from the pin through the switch to every clk_core register and SRAM, with the
# split into trunk, switch and tree, and the spread of each tree with its SRAMs, at both corners
proc report_clock_insertion {stage} {
    set report [open $::flow_dir/reports/${stage}_clock.rpt w]
    foreach {mode clock leg} {func_a clk_core a func_b clk_core b func_a_g2 clk_core a func_b_g2 clk_core b shift clk_core scan \
        capture clk_core scan func_a clk_host {}} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set registers {}
            set macros {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set time [clock_arrival $pin $scene $clock]
                if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} {
                    dict set macros [get_full_name $pin] $time
                } else {
                    lappend registers $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set first [tcl::mathfunc::min {*}$registers]
            set last [tcl::mathfunc::max {*}$registers]
            set all [concat $registers [dict values $macros]]
            set line [format "%s %s %s: insertion %.1f to %.1f ps (mean %.1f) over %d registers, spread %.1f ps, with SRAMs %.1f ps" \
                $stage $scene $clock $first $last $mean [llength $registers] [expr {$last - $first}] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
            if {$leg ne ""} {
                set source [expr {$leg eq "scan" ? "clk_scan" : "clk_$leg"}]
                set trunk [clock_arrival [get_pins u_clock_switch?u_gate_$leg/CLK] $scene $source]
                set switch_out [clock_arrival [get_pins $::core_clock_root/Y] $scene $clock]
                append line [format ", trunk %.1f ps, switch %.1f ps, tree %.1f to %.1f ps" $trunk \
                    [expr {$switch_out - $trunk}] [expr {$first - $switch_out}] [expr {$last - $switch_out}]]
            }
            puts $report $line
            puts $line
            dict for {pin time} $macros {
                puts $report [format "%s %s: %s at %.1f ps, %.1f ps ahead of the register mean" $stage $scene $pin $time [expr {$mean - $time}]]
            }
        }
    }
    close $report
}

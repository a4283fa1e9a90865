# Timing repair on the routed database, with only the changed cells placed and routed again
source flow/common.tcl
# Setup aims by mode, at SS. Sign-off's extraction has read the routed block 0 to 8 ps better than
# the flow's, so each aim is the specification's figure plus 6 ps. func_a must keep at least
# +49 ps, as release 1.2 had; every other mode must meet its clock, and speed grade 2's modes
# bind the same paths at the shorter periods.
set eco_setup_aim {func_a 55 func_b 6 func_a_g2 6 func_b_g2 6 shift 6 capture 6}
# ECO_SETUP_AIM (mode and ps pairs) raises a mode's aim, for the failing case of make eco-bad,
# which asks for an aim that the repair cannot reach. It may not lower one, so that a value left
# in the environment cannot pass a layout below the specification's aims.
set raised_aims {}
if {[info exists ::env(ECO_SETUP_AIM)] && $::env(ECO_SETUP_AIM) ne ""} {
    foreach {mode aim} $::env(ECO_SETUP_AIM) {
        if {![dict exists $eco_setup_aim $mode] || ![string is double -strict $aim] || $aim < [dict get $eco_setup_aim $mode]} {
            error "ECO_SETUP_AIM: $mode $aim is no mode, no number or below the mode's aim of [dict get $eco_setup_aim $mode] ps"
        }
        dict set eco_setup_aim $mode $aim
        lappend raised_aims "$mode $aim ps"
        puts "ECO: setup aim of $mode raised to $aim ps by ECO_SETUP_AIM"
    }
}
open_stage_corners routed
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_dir/reports $flow_dir/final
set block [ord::get_db_block]

# Setup, hold and limit figures of every mode and corner
proc eco_figures {} {
    set figures {}
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set counts {}
            foreach check {max_slew max_capacitance max_fanout} {
                with_output_to_variable text {report_check_types -scenes $scene -violators -$check}
                lappend counts [regexp -all {\(VIOLATED\)} $text]
            }
            dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] {*}$counts]
        }
    }
    return $figures
}

# Scenes that miss hold or a limit, or lie below their mode's setup aim
proc missing_scenes {figures} {
    set scenes {}
    dict for {scene values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns slew capacitance fanout
        set aim [dict get $::eco_setup_aim [regsub {_(slow|fast)$} $scene ""]]
        if {$setup_wns < $aim || $hold_wns < 0 || $slew + $capacitance + $fanout > 0} {
            lappend scenes $scene
        }
    }
    return $scenes
}

# Worst setup slack of every scene, to see that the constraints read again without the aims equal the first reading
proc setup_figures {} {
    set figures {}
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            dict set figures ${mode}_$corner [format %.3f [worst_slack -max -scene ${mode}_$corner]]
        }
    }
    return $figures
}

# Setup slack of the 100 worst ends of each path group in every scene, by end, to see that the aim
# moves each of them, register paths, port paths and crossing and reset bounds alike
proc end_slacks {} {
    set slacks {}
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count 100 -endpoint_path_count 1] {
                dict set slacks "$scene [get_full_name [get_property $path_end endpoint]]" [get_property $path_end slack]
            }
        }
    }
    return $slacks
}

# The repair aims 2 ps above each aim, since the nets that it adds or changes are only estimated
# until they are routed, and have come out up to a picosecond slower once routed and extracted.
set repair_guard 2
set repair_aims [dict map {mode aim} $eco_setup_aim {expr {$aim + $repair_guard}}]

proc format_figures {values} {
    format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, violations: slew %d, capacitance %d, fanout %d" {*}$values
}

# Table of the figures, one row for each scene and database
proc write_table {channel tables} {
    puts $channel [format "%-12s %-7s %10s %10s %10s %10s %6s %6s %6s" scene database "setup WNS" "setup TNS" \
        "hold WNS" "hold TNS" slew cap fanout]
    foreach scene [dict keys [lindex $tables 1]] {
        foreach {database figures} $tables {
            puts $channel [format "%-12s %-7s %10.1f %10.1f %10.1f %10.1f %6d %6d %6d" $scene $database {*}[dict get $figures $scene]]
        }
    }
    puts $channel "\nTimes in ps. Slew, cap and fanout count the pins over their limit.\n"
}

# Master and place of every cell but the fill
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::fill_cells} {
            dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

# Pins of every signal net, with the place of their cells
proc net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Wiring of every signal net, as the opcodes and data of its wire
proc net_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set wires [$net getName] $data
    }
    return $wires
}

# Change against the routed database, under the names of the sign-off figures
proc write_change {channel counts} {
    foreach name {cells_added cells_removed cells_resized cells_moved nets_rerouted} {
        puts $channel [format "%-14s %6d" $name [dict get $counts $name]]
    }
    puts $channel ""
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
reread_modes
set before [eco_figures]
dict for {scene values} $before {
    puts "ECO before $scene: [format_figures $values]"
}

set report [open $flow_dir/reports/eco.rpt w]
puts $report "ECO on $flow_dir/routed.odb\n"

if {[llength [missing_scenes $before]] == 0} {
    # The routed files are copied, not written again, since extraction has dropped the router's patches
    puts "ECO: every scene at its setup aim, database unchanged"
    puts $report "ECO: every scene at its setup aim, database unchanged\n"
    write_change $report {cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0}
    write_table $report [list routed $before]
    close $report
    file copy -force $flow_dir/routed.odb $flow_dir/final/$top.odb
    file copy -force $flow_dir/routed.def $flow_dir/final/$top.def
    # A copy keeps the routed files' dates, which make would take as a stage not yet run
    foreach name [list $top.odb $top.def] {
        file mtime $flow_dir/final/$name [clock seconds]
    }
    write_verilog $flow_dir/final/$top.v
} else {
    set cells_before [cell_state]
    set nets_before [net_pins]
    set wires_before [net_wires]

    # Repair on the extracted wires, with the routes of changed nets kept open. The new nets are
    # only estimated here and came out up to a picosecond slower once routed and extracted.
    remove_fillers
    global_route -start_incremental
    repair_design
    # The repair takes one margin for all scenes, so each mode's aim is read into its constraints
    # (uncertainty and bounds) for the repair, and taken out again before the report.
    # Every scene's worst setup slack must then fall by exactly its aim, and come back after.
    set constrained [setup_figures]
    set constrained_ends [end_slacks]
    reread_modes $repair_aims
    set aimed [setup_figures]
    set aimed_ends [end_slacks]
    reread_modes
    set again [setup_figures]
    # Every end read without the aims must move by exactly its mode's aim
    set unmoved {}
    dict for {key slack} $constrained_ends {
        set aim [dict get $repair_aims [regsub {_(slow|fast)$} [lindex $key 0] ""]]
        if {![dict exists $aimed_ends $key]} {
            continue
        }
        if {abs($slack - [dict get $aimed_ends $key] - $aim) > 0.01} {
            lappend unmoved "$key [format %.1f $slack] to [format %.1f [dict get $aimed_ends $key]] ps (aim $aim ps)"
        }
    }
    set compared [llength [lmap key [dict keys $constrained_ends] {expr {[dict exists $aimed_ends $key] ? $key : [continue]}}]]
    puts "ECO aim check: $compared ends compared, [llength $unmoved] not moved by exactly their aim"
    if {[llength $unmoved] > 0} {
        error "the aims did not move these ends by exactly the aim: [join [lrange $unmoved 0 19] {; }]"
    }
    set aim_lines {}
    dict for {scene slack} $constrained {
        set aim [dict get $repair_aims [regsub {_(slow|fast)$} $scene ""]]
        set moved [expr {$slack - [dict get $aimed $scene]}]
        lappend aim_lines [format "ECO aim check %-14s repair aim %6.1f ps: worst setup slack %8.1f ps, with the aim %8.1f ps (moved %6.1f ps), read again %8.1f ps" \
            $scene $aim $slack [dict get $aimed $scene] $moved [dict get $again $scene]]
        puts [lindex $aim_lines end]
        if {abs($moved - $aim) > 0.01} {
            error "$scene: the aim of $aim ps moved the worst setup slack from $slack to [dict get $aimed $scene] ps"
        }
    }
    if {$again ne $constrained} {
        error "the constraints read again differ from the first reading: $constrained against $again"
    }
    # Hold is repaired with the aims still read, so that its buffers spend no setup slack below them
    reread_modes $repair_aims
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    reread_modes

    # Unchanged cells are locked through legalization, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $detail_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved lose their wires and are routed again
    set repinned {}
    dict for {name pins} [net_pins] {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend repinned $name
    }
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set drc_file $flow_dir/reports/eco_drc.rpt
    set route_start [clock seconds]
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
    set route_time [expr {[clock seconds] - $route_start}]
    set drc [open $drc_file]
    set route_violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc

    # Every net whose wiring differs from the routed database counts as rerouted. Besides the
    # repinned nets, that takes in the nets of resized cells, whose wires the repair removes, and
    # any neighbour that the router moved.
    set rerouted 0
    dict for {name data} [net_wires] {
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data} {
            incr rerouted
        }
    }

    # The database and DEF are written before extraction, which drops the router's patches
    write_db $flow_dir/final/$top.odb
    write_def $flow_dir/final/$top.def
    write_verilog $flow_dir/final/$top.v

    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    reread_modes
    set after [eco_figures]

    # Cells added, resized, removed and moved
    set cells_after [cell_state]
    set changes {}
    set counts {cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend changes "added $name [lindex $state 0]"
            dict incr counts cells_added
            continue
        }
        set old_state [dict get $cells_before $name]
        set resized [expr {[lindex $old_state 0] ne [lindex $state 0]}]
        set moved [expr {[lrange $old_state 1 end] ne [lrange $state 1 end]}]
        if {$resized} {
            lappend changes "resized $name [lindex $old_state 0] to [lindex $state 0][expr {$moved ? ", moved" : ""}]"
            dict incr counts cells_resized
        } elseif {$moved} {
            lappend changes "moved $name [lindex $state 0]"
        }
        if {$moved} {
            dict incr counts cells_moved
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend changes "removed $name [lindex $state 0]"
            dict incr counts cells_removed
        }
    }
    dict set counts nets_rerouted $rerouted

    set summary [format "ECO: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted (%d with new or changed pins) in %d s, %d router violations" \
        {*}[dict values $counts] [llength $repinned] $route_time $route_violations]
    puts $summary
    dict for {scene values} $after {
        puts "ECO after $scene: [format_figures $values]"
    }
    # A miss is a negative slack or a broken limit; the aims are judged apart from it
    set missed {}
    dict for {scene values} $after {
        lassign $values setup_wns setup_tns hold_wns hold_tns slew capacitance fanout
        if {$setup_wns < 0 || $hold_wns < 0 || $slew + $capacitance + $fanout > 0} {
            lappend missed $scene
        }
    }
    if {[llength $missed] > 0} {
        set verdict "ECO: misses left in [join $missed {, }]"
    } else {
        set verdict "ECO: every miss repaired"
    }
    # Each scene's worst setup slack against its mode's aim, apart from the misses
    set short {}
    dict for {scene values} $after {
        set aim [dict get $eco_setup_aim [regsub {_(slow|fast)$} $scene ""]]
        if {[lindex $values 0] < $aim} {
            lappend short [format "%s (%.1f ps of %g ps)" $scene [lindex $values 0] $aim]
        }
    }
    if {[llength $short] > 0} {
        append verdict "\nECO: aim not reached in [join $short {, }]"
    } else {
        append verdict "\nECO: every aim reached"
    }
    if {[llength $raised_aims] > 0} {
        append verdict " (aims raised by ECO_SETUP_AIM: [join $raised_aims {, }])"
    }
    puts $verdict
    puts $report "$verdict\n$summary\n"
    puts $report "Setup aims by mode: $eco_setup_aim[expr {[llength $raised_aims] ? ", raised by ECO_SETUP_AIM: [join $raised_aims {, }]" : ""}]"
    puts $report "The repair aims $repair_guard ps above each aim. Each scene's worst setup slack with that read into the constraints,"
    puts $report "before the setup repair, and $compared ends (the 100 worst of each path group and scene, read both ways) each moved by exactly it:"
    puts $report "[join $aim_lines \n]\n"
    write_change $report $counts
    write_table $report [list routed $before eco $after]
    puts $report "Cells added, resized, removed and moved"
    puts $report [join [lsort -dictionary $changes] \n]
    close $report
}

report_modes final
report_clock_insertion final

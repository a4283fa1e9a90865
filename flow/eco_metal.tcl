# Metal-only change on a routed layout: spare cells take the new logic, and only the nets whose
# pins change are routed again, around every other net's wires held as fixed shapes
source flow/common.tcl
source $::env(ECO_PATCH)
set base_dir $::env(BASE_DIR)
file mkdir $flow_dir/reports $flow_dir/final

set first [lindex $mode_constraints 0]
define_corners ${first}_slow ${first}_fast
foreach file $lib_files {
    read_liberty -corner ${first}_slow $file
}
foreach file $fast_lib_files {
    read_liberty -corner ${first}_fast $file
}
read_db $base_dir/final/$top.odb
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Master and place of every cell
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Pins of every signal net
proc net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# Worst setup and hold slack of every scene, on the whole block and through the new nets
proc slack_table {nets} {
    set rows {}
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set row [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
            foreach delay {max min} {
                if {[llength $nets] == 0} {
                    lappend row none
                    continue
                }
                set paths [find_timing_paths -through [get_nets $nets] -path_delay $delay -scenes $scene \
                    -group_path_count 1]
                lappend row [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            }
            dict set rows $scene $row
        }
    }
    return $rows
}

set cells_before [cell_state]
set nets_before [net_pins]
set wires_before [net_wires]

# Roles to cells, and every net named in the patch resolved on the routed layout
set spares [dict create {*}$eco_spares]
set rows {}
foreach {role pin spec} $eco_connections {
    set name [expr {[dict exists $spares $role] ? [dict get $spares $role] : $role}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no cell $name for $role"
    }
    if {[dict exists $spares $role] && ![string match spare_* $name]} {
        error "eco_metal: $role is on $name, which is no spare"
    }
    if {[$inst findITerm $pin] eq "NULL"} {
        error "eco_metal: $name has no pin $pin"
    }
    lassign $spec kind arg1 arg2
    if {$kind eq "pin"} {
        set other [$block findInst $arg1]
        if {$other eq "NULL" || [$other findITerm $arg2] eq "NULL" || [[$other findITerm $arg2] getNet] eq "NULL"} {
            error "eco_metal: no net on $arg1/$arg2"
        }
        set net_name [[[$other findITerm $arg2] getNet] getName]
    } elseif {$kind eq "new"} {
        set net_name $arg1
        if {[$block findNet $net_name] ne "NULL"} {
            error "eco_metal: new net $net_name exists in the layout"
        }
    } else {
        error "eco_metal: bad net $spec"
    }
    lappend rows $inst $pin $net_name
}

# The spares lose their ties and take the new connections
foreach {inst pin net_name} $rows {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set iterm [$inst findITerm $pin]
    set touched [list $inst $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
    }
    set kept [lmap object $touched {$object isDoNotTouch}]
    foreach object $touched {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $touched keep $kept {
        $object setDoNotTouch $keep
    }
}

# Changed nets lose their wires
set nets_after [net_pins]
set changed {}
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
        error "eco_metal: net $name lost"
    }
}
puts "ECO: [llength $changed] nets with changed pins: [join [lsort $changed] {, }]"

# Every other routed net is held: its wire is set aside and its shapes become fixed special
# wiring, which the router only avoids
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
puts "ECO: [expr {[llength $held] / 2}] nets held"

# Routing of the changed nets alone
global_route -allow_congestion -congestion_report_file $flow_dir/reports/eco_metal_congestion.rpt
set drc_file $flow_dir/reports/eco_metal_drc.rpt
set route_start [clock seconds]
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7
set route_time [expr {[clock seconds] - $route_start}]
set drc [open $drc_file]
set route_violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc

# Held nets get their own wires back
foreach {net wire} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}
foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL" && [llength [dict get $nets_after $name]] > 1} {
        error "eco_metal: $name has no wire after routing"
    }
}

write_db $flow_dir/final/$top.odb
write_def $flow_dir/final/$top.def
write_verilog $flow_dir/final/$top.v

# Change against the routed layout, under the names of the sign-off figures
set cells_after [cell_state]
set counts {cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict incr counts cells_added
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        dict incr counts cells_resized
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        dict incr counts cells_moved
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict incr counts cells_removed
    }
}
set rerouted {}
set wires_after [net_wires]
dict for {name data} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $data} {
        lappend rerouted $name
    }
}
dict for {name data} $wires_before {
    if {![dict exists $wires_after $name] && $name ni $rerouted} {
        lappend rerouted $name
    }
}
dict set counts nets_rerouted [llength $rerouted]
set unplanned [lmap name $rerouted {expr {$name in $changed ? [continue] : $name}}]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set new_nets [lsort -unique [lmap {inst pin net} $rows {set net}]]
set timing_after [slack_table $new_nets]

# Report
set report [open $flow_dir/reports/eco_metal.rpt w]
puts $report "Metal-only change on $base_dir/final/$top.odb\n"
foreach name {cells_added cells_removed cells_resized cells_moved nets_rerouted} {
    puts $report [format "%-14s %6d" $name [dict get $counts $name]]
}
puts $report [format "%-14s %6d" nets_changed [llength $changed]]
puts $report [format "%-14s %6d in %d s" router_violations $route_violations $route_time]
puts $report "\nSpares used"
foreach {role name} $eco_spares {
    set inst [$block findInst $name]
    puts $report [format "  %-20s %-20s %-22s cluster %s" $role $name [[$inst getMaster] getName] \
        [join [lrange [split $name _] 1 2] _]]
}
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![string match spare_*_low [$net getName]]} {
            set used 1
        }
    }
    if {!$used} {
        dict incr left [[$inst getMaster] getName]
    }
}
puts $report "\nSpares left by kind"
dict for {master count} $left {
    puts $report [format "  %-22s %4d" $master $count]
}
puts $report "\nNets with changed pins, routed again\n  [join [lsort $changed] "\n  "]"
puts $report "\nOther nets rerouted: [llength $unplanned] [join $unplanned { }]"
puts $report "\nSlack in ps on the whole block and on the worst path through the new nets"
puts $report [format "%-14s %10s %10s %12s %12s" scene setup hold "new setup" "new hold"]
dict for {scene row} $timing_after {
    set row [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]
    puts $report [format "%-14s %10s %10s %12s %12s" $scene {*}$row]
}
close $report
puts "ECO: [dict get $counts cells_added] cells added, [dict get $counts cells_removed] removed,\
 [dict get $counts cells_resized] resized, [dict get $counts cells_moved] moved;\
 [llength $changed] nets changed, [dict get $counts nets_rerouted] rerouted, $route_violations router violations"
if {$route_violations > 0 || [llength $unplanned] > 0 || [dict get $counts cells_added] + [dict get $counts cells_removed]
    + [dict get $counts cells_resized] + [dict get $counts cells_moved] > 0} {
    error "eco_metal: the change is not metal-only or not clean, see $flow_dir/reports/eco_metal.rpt"
}

report_modes final
report_clock_insertion final

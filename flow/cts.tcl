# Clock trees: trunks from the west pins to the clock switch, the core tree below it, the host tree behind its test multiplexer
source flow/common.tcl
open_stage_corners placed
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

proc db_inst {cell} {
    [ord::get_db_block] findInst [get_full_name $cell]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock switch and test multiplexer at the centre of their sinks; legalization finds their sites
proc place_at_centre {pattern clock} {
    set x 0.0
    set y 0.0
    set count 0
    foreach cell [all_registers -clock $clock -cells] {
        lassign [centre [db_inst $cell]] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
    }
    set x [expr {round($x / $count)}]
    set y [expr {round($y / $count)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "%s placed at %.1f %.1f um, the centre of %d sinks of %s" $pattern \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count $clock]
}
place_at_centre $clock_switch clk_core
place_at_centre $host_clock_mux clk_host
detailed_placement -max_displacement $detail_max_displacement

# Trunks for the plan clocks: a buffer at the west pin drives the long run on M6 and M7 to a
# buffer beside the switch, which clocks the leg's gate and enable registers. Both stay out
# of the tree builder's hands, so that it builds the core tree from the switch output alone.
set dbu [$block getDefUnits]
set switch_centre {}
foreach inst [$block getInsts] {
    if {[string match $core_clock_root [$inst getName]]} {
        set switch_centre [lmap value [centre $inst] {expr {double($value) / $dbu}}]
    }
}
set trunk_nets {}
foreach port {clk_a clk_b} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set pin_x [expr {[$pin_box xMax] / double($dbu) + $trunk_pin_offset}]
    insert_buffer -net $port -buffer_cell $trunk_buffer -location [list $pin_x $pin_y] \
        -buffer_name ${port}_trunk_head -net_name ${port}_leg
    set head [get_cells ${port}_trunk_head*]
    insert_buffer -net [get_name [get_nets -of_objects [get_pins -of_objects $head -filter "direction == output"]]] \
        -buffer_cell $trunk_buffer -location $switch_centre -buffer_name ${port}_trunk_tail -net_name ${port}_trunk
    dict set trunk_nets $port [get_name [get_nets -of_objects [get_pins -of_objects $head -filter "direction == output"]]]
}
detailed_placement -max_displacement $detail_max_displacement

# Switch, test multiplexer and trunk buffers keep their places from here on
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $clock_switch $name] || [string match $host_clock_mux $name] || [string match *_trunk_* $name]} {
        $inst setPlacementStatus FIRM
    }
}
set trunk_cells [get_cells *_trunk_*]
set_dont_touch $trunk_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]

# The SRAMs stay off the tree while it is built, which would give them a tree of their own
# that arrives far from their registers
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend held $pin [$pin getNet]
    $pin disconnect
}

# The switch's OR3 must stay one cell, since clk_core is defined at its output
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none -no_gate_clones

set clock_buffer_masters [lmap name $clock_buffers {[ord::get_db] findMaster $name}]

# Leaf buffers of the core tree that no clock gate stands behind, with their input nets
foreach inst [$block getInsts] {
    if {[string match $core_clock_root [$inst getName]]} {
        set front [list [[$inst findITerm Y] getNet]]
    }
}
set leaves {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst getMaster] ni $clock_buffer_masters} continue
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && $master ni $clock_buffer_masters && ![string match ICG* [$master getName]]} {
                    lappend leaves $inst $net
                    break
                }
            }
            lappend next $output
        }
    }
    set front $next
}

# SRAMs on the input net of the nearest such leaf, so that they lead its registers by one buffer
foreach {pin net} $held {
    set place [centre [$pin getInst]]
    set best ""
    foreach {leaf input} $leaves {
        set gap [distance $place [centre $leaf]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set chosen $input
        }
    }
    $pin connect $chosen
    puts "[[$pin getInst] getName] clocked from [$chosen getName]"
}

# The long runs of the trunks keep double spacing
create_ndr -name clock_trunk -spacing $trunk_spacing -width *1
dict for {port net} $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# Timing of every mode from here on, with the port budgets against the built trees
estimate_parasitics -placement
read_modes
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
report_modes cts

# Insertion delay from the pin through the switch to every core register, late arrivals at the
# slow corner, and the lead of the SRAMs over the registers' mean at both corners
proc late_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    return $late
}

set report [open $flow_dir/reports/cts_clock.rpt w]
foreach {mode plan} {func_a a func_b b} {
    set scene ${mode}_slow
    set trunk [late_arrival [get_pins u_clock_switch?u_gate_$plan/CLK] $scene clk_$plan]
    set switch_out [late_arrival [get_pins $core_clock_root/Y] $scene clk_core]
    foreach corner {slow fast} {
        set registers {}
        set macros {}
        foreach pin [all_registers -clock clk_core -clock_pins] {
            set time [late_arrival $pin ${mode}_$corner clk_core]
            if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
                dict set macros [get_full_name $pin] $time
            } else {
                lappend registers $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set first [tcl::mathfunc::min {*}$registers]
        set last [tcl::mathfunc::max {*}$registers]
        if {$corner eq "slow"} {
            puts $report [format "%s: trunk %.1f ps, switch %.1f ps, tree %.1f to %.1f ps, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps over %d registers" \
                $mode $trunk [expr {$switch_out - $trunk}] [expr {$first - $switch_out}] [expr {$last - $switch_out}] \
                $first $last $mean [expr {$last - $first}] [llength $registers]]
        }
        dict for {pin time} $macros {
            puts $report [format "%s %s: %s at %.1f ps, %.1f ps ahead of the register mean, %.1f ps from the farthest register" \
                $mode $corner $pin $time [expr {$mean - $time}] [expr {max($last - $time, $time - $first)}]]
        }
    }
}
close $report
report_clock_skew >> $flow_dir/reports/cts_clock.rpt
report_clock_skew -hold >> $flow_dir/reports/cts_clock.rpt
report_clock_latency >> $flow_dir/reports/cts_clock.rpt

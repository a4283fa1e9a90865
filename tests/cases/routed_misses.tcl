# Setup and hold misses planted in a copy of the routed database, for make eco-bad: the bound from
# rst_clock_n to the clock switch and the worst clk_core path slowed by the weakest drives of their
# cells, and hold buffers taken out. The plant report shows every scene before and after.
source flow/common.tcl
set bad_dir $::env(ECO_BAD_DIR)
open_stage_corners routed
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
reread_modes
set block [ord::get_db_block]
set db [ord::get_db]

# Drive strength in a master's name: xp5 is 0.5, x1p5 is 1.5, x6f is 6
proc drive_strength {name} {
    regexp {x([0-9]*)p?([0-9]*)f?_ASAP7} $name -> whole fraction
    return [expr {($whole eq "" ? 0 : [scan $whole %d]) + ($fraction eq "" ? 0 : "0.$fraction")}]
}

# Weakest usable master of the same function in RVT, the slowest threshold voltage. The
# weakest drive of the cell's own flavour took only 15 ps from the worst path, which left it
# meeting setup.
proc slowest_master {master} {
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> function]} {
        return ""
    }
    set best ""
    foreach library [$::db getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_R\$" $name]} {
                continue
            }
            set barred 0
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "" || [drive_strength $name] < [drive_strength [$best getName]])} {
                set best $candidate
            }
        }
    }
    return $best
}

# Combinational cells of a path's data part, from the endpoint back to the startpoint. The pins
# go on past it into the launch clock's tree, which is left out, as are ports, registers, clock
# gates and latches.
proc path_logic {path_end} {
    set names {}
    set insts {}
    set start [get_full_name [get_property $path_end startpoint]]
    set found 0
    foreach pin [[$path_end path] pins] {
        if {[get_full_name $pin] eq $start} {
            set found 1
            break
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        # A port's pin belongs to the top, which has no instance in the block
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $names || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
            continue
        }
        lappend names [$inst getName]
        lappend insts $inst
    }
    if {!$found} {
        error "routed_misses: the path's pins never reach its startpoint $start"
    }
    return $insts
}

proc instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Setup and hold figures of every scene: worst slack, ends that miss, and the worst slack of the
# bound from rst_clock_n
proc missing_ends {scene delay} {
    set count 0
    foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] < 0} {
            incr count
        }
    }
    return $count
}
proc reset_bound_slack {scene} {
    set path_end [lindex [find_timing_paths -scenes $scene -path_delay max -from [get_ports rst_clock_n] -sort_by_slack] 0]
    if {$path_end eq ""} {
        error "no timed path from rst_clock_n in $scene"
    }
    return [list [format %.1f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]]]
}
proc missing_core_ends {scene} {
    set count 0
    foreach path_end [find_timing_paths -scenes $scene -path_delay max -from [all_registers -clock clk_core] \
        -to [all_registers -clock clk_core] -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] < 0} {
            incr count
        }
    }
    return $count
}
proc plant_figures {} {
    set figures {}
    foreach {mode file} $::mode_constraints {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            # The bound from rst_clock_n is read in the functional modes, where it binds
            set bound [expr {[string match func* $mode] ? [reset_bound_slack $scene] : {- -}}]
            dict set figures $scene [list [worst_slack -max -scene $scene] [missing_ends $scene max] [missing_core_ends $scene] \
                [worst_slack -min -scene $scene] [missing_ends $scene min] {*}$bound]
        }
    }
    return $figures
}
set clean [plant_figures]

remove_fillers
global_route -start_incremental
set touched {}

# Weakest drive of a cell, where it has one that fits its place
proc weaken_cell {inst label} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set weakest [slowest_master $master]
    if {$weakest eq "" || [$weakest getName] eq $master || [$weakest getWidth] > [[$inst getMaster] getWidth]} {
        return 0
    }
    lappend ::touched {*}[instance_nets $inst]
    $inst swapMaster $weakest
    puts "weakened ($label) $name from $master to [$weakest getName]"
    return 1
}

# Weakest drive of each combinational cell on a path
proc weaken_path {path_end label} {
    set weakened 0
    foreach inst [path_logic $path_end] {
        incr weakened [weaken_cell $inst $label]
    }
    if {$weakened == 0} {
        error "routed_misses: no cell weakened on the $label path"
    }
    return $weakened
}

# 1. The bound from rst_clock_n to the clock switch, in speed grade 2's plan A, where it is
# tightest: every cell on its worst path
set reset_path [lindex [find_timing_paths -scenes func_a_g2_slow -path_delay max -from [get_ports rst_clock_n] -sort_by_slack] 0]
set reset_end [get_full_name [get_property $reset_path endpoint]]
if {![string match u_clock_switch* $reset_end]} {
    error "routed_misses: the worst path from rst_clock_n ends at $reset_end, not in the clock switch"
}
puts "rst_clock_n path to $reset_end: [weaken_path $reset_path rst_clock_n] cells weakened"

# 2. The worst path between clk_core registers in speed grade 2's plan A: every cell on it
set core_path [lindex [find_timing_paths -scenes func_a_g2_slow -path_delay max -from [all_registers -clock clk_core] \
    -to [all_registers -clock clk_core] -sort_by_slack] 0]
puts "core path [get_full_name [get_property $core_path startpoint]] to [get_full_name [get_property $core_path endpoint]]: [weaken_path $core_path core] cells weakened"

# Plan B at speed grade 2 has 225 ps more on those paths. While the timer (on the extracted wires,
# with the new masters) still sees it meet, the core path's own registers are weakened, and then
# the worst clk_core paths of that scene that have cells left to weaken, up to four.
proc register_of {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
if {[worst_slack -max -scene func_b_g2_slow] >= 0} {
    foreach pin [list [get_property $core_path startpoint] [get_property $core_path endpoint]] {
        weaken_cell [register_of $pin] core_registers
    }
}
for {set extra 0} {$extra < 4 && [worst_slack -max -scene func_b_g2_slow] >= 0} {incr extra} {
    set weakened 0
    foreach path_end [find_timing_paths -scenes func_b_g2_slow -path_delay max -from [all_registers -clock clk_core] \
        -to [all_registers -clock clk_core] -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        if {![catch {weaken_path $path_end func_b_g2} count]} {
            puts "func_b_g2 path [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]: $count cells weakened"
            set weakened 1
            break
        }
    }
    if {!$weakened} {
        break
    }
}
puts [format "before routing: setup WNS func_a %.1f, func_a_g2 %.1f, func_b_g2 %.1f ps" [worst_slack -max -scene func_a_slow] \
    [worst_slack -max -scene func_a_g2_slow] [worst_slack -max -scene func_b_g2_slow]]

# 3. Hold buffers out of the worst hold paths, one a path
set buffers {}
foreach path_end [find_timing_paths -scenes func_a_fast -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    foreach inst [path_logic $path_end] {
        set name [$inst getName]
        if {[string match hold* $name] && $name ni [lmap buffer $buffers {$buffer getName}] && ![$inst isDoNotTouch]} {
            lappend buffers $inst
            break
        }
    }
    if {[llength $buffers] >= 6} {
        break
    }
}
# With an empty list remove_buffers would strip every buffer of the design
if {[llength $buffers] == 0} {
    error "no hold buffer on the worst hold paths"
}
set buffer_names [lmap buffer $buffers {$buffer getName}]
foreach buffer $buffers {
    lappend touched {*}[instance_nets $buffer]
}
remove_buffers [lmap buffer $buffers {sta::db_inst_to_sta $buffer}]
puts "removed hold buffers [lmap name $buffer_names {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]"

# Nets of the changed cells are routed again
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
# Signals stay on M2 to M7 as in the flow. The ECO stage routes from M2 up, and its router
# stops on a signal wire left on M1.
detailed_route -output_drc $bad_dir/plant_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

write_db $bad_dir/routed.odb
write_def $bad_dir/routed.def

# The copy must miss where the routed database met, in both plans and grades, and on the bound
# from rst_clock_n, or make eco-bad would pass on a repair that was never asked for
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
reread_modes
set planted [plant_figures]
file mkdir $bad_dir/reports
set report [open $bad_dir/reports/plant.rpt w]
puts $report "Misses planted in a copy of $flow_dir/routed.odb, timed after routing and extraction\n"
puts $report [format "%-14s %-8s %10s %8s %8s %10s %8s %12s  %s" scene database "setup WNS" "missing" "core" "hold WNS" "missing" "rst_clock_n" "bound end"]
dict for {scene values} $clean {
    foreach {database figures} [list clean $values planted [dict get $planted $scene]] {
        puts $report [format "%-14s %-8s %10.1f %8d %8d %10.1f %8d %12s  %s" $scene $database {*}$figures]
    }
}
puts $report "\nTimes in ps. Missing counts the ends with negative slack, core those of them between clk_core registers,"
puts $report "and rst_clock_n is the worst slack of the bound from that port."
set faults {}
foreach scene {func_a_slow func_a_g2_slow func_b_g2_slow} {
    if {[lindex [dict get $planted $scene] 2] <= [lindex [dict get $clean $scene] 2]} {
        lappend faults "no new miss between clk_core registers in $scene"
    }
}
foreach scene {func_a_slow func_a_g2_slow} {
    if {[lindex [dict get $planted $scene] 5] >= 0} {
        lappend faults "the bound from rst_clock_n still met in $scene"
    }
}
foreach scene {func_a_fast func_a_g2_fast func_b_g2_fast} {
    if {[lindex [dict get $planted $scene] 4] <= [lindex [dict get $clean $scene] 4]} {
        lappend faults "no new hold miss in $scene"
    }
}
if {[llength $faults] > 0} {
    puts $report "\nplant: FAILED, [join $faults {; }]"
    close $report
    error "routed_misses: [join $faults {; }]"
}
puts $report "\nplant: new setup misses between clk_core registers in func_a, func_a_g2 and func_b_g2, the bound from rst_clock_n"
puts $report "missed in func_a and func_a_g2, and new hold misses at FF in func_a, func_a_g2 and func_b_g2. func_b, shift and"
puts $report "capture are not required to miss."
close $report
puts [format "planted: setup WNS func_a %.1f, func_a_g2 %.1f, func_b_g2 %.1f ps, rst_clock_n bound func_a_g2 %.1f ps, hold WNS func_a %.1f ps" \
    [lindex [dict get $planted func_a_slow] 0] [lindex [dict get $planted func_a_g2_slow] 0] [lindex [dict get $planted func_b_g2_slow] 0] \
    [lindex [dict get $planted func_a_g2_slow] 5] [lindex [dict get $planted func_a_fast] 3]]

# Setup and hold misses planted in a copy of the routed database, for make eco-bad
source flow/common.tcl
set bad_dir $::env(ECO_BAD_DIR)
open_stage_corners routed
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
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

# Cells of a path's data part, from the endpoint back to the launching cell
proc path_instances {path_end} {
    set start [sta::sta_to_db_inst [get_cells -quiet -of_objects [get_property $path_end startpoint]]]
    set names {}
    set insts {}
    foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects $pin]]
        if {$inst eq "NULL" || [$inst getName] in $names} {
            continue
        }
        if {$start ne "NULL" && [$inst getName] eq [$start getName]} {
            break
        }
        lappend names [$inst getName]
        lappend insts $inst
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

# Ends that miss before the plant
proc missing_ends {scene delay} {
    set count 0
    foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] < 0} {
            incr count
        }
    }
    return $count
}
set setup_missed [missing_ends func_a_slow max]
set hold_missed [missing_ends func_a_fast min]

remove_fillers
global_route -start_incremental
set touched {}

# Slowest drives on the worst setup path
set weakened 0
foreach inst [path_instances [lindex [find_timing_paths -scenes func_a_slow -path_delay max -sort_by_slack] 0]] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [$inst isDoNotTouch] || $weakened >= 6} {
        continue
    }
    set weakest [slowest_master $master]
    if {$weakest eq "" || [$weakest getName] eq $master || [$weakest getWidth] > [[$inst getMaster] getWidth]} {
        continue
    }
    lappend touched {*}[instance_nets $inst]
    $inst swapMaster $weakest
    puts "weakened $name from $master to [$weakest getName]"
    incr weakened
}

# Hold buffers out of the worst hold paths, one a path
set buffers {}
foreach path_end [find_timing_paths -scenes func_a_fast -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    foreach inst [path_instances $path_end] {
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

# The copy must miss at more ends than the routed database, or make eco-bad would pass on a
# repair that was never asked for
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_planted [expr {[missing_ends func_a_slow max] - $setup_missed}]
set hold_planted [expr {[missing_ends func_a_fast min] - $hold_missed}]
puts [format "planted: %d setup and %d hold ends missing in func_a, setup WNS %.1f ps, hold WNS %.1f ps" \
    $setup_planted $hold_planted [worst_slack -max -scene func_a_slow] [worst_slack -min -scene func_a_fast]]
if {$setup_planted <= 0 || $hold_planted <= 0} {
    error "routed_misses: the copy has no new setup miss or no new hold miss"
}

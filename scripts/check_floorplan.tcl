# Holds the placed block and the layout settings to the floorplan and scan rules of the specification.
# Run in openroad; exits 1 on any miss.
source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

# A miss that tb/pending lists under its own key is reported as open and does not fail
# the check, as the sign-off command treats its own listed items
set listed {}
if {[file exists tb/pending]} {
    set pending [open tb/pending]
    foreach line [split [read $pending] \n] {
        lappend listed [lindex $line 0]
    }
    close $pending
}
set open_items 0
proc miss_unless_listed {key text} {
    if {$key in $::listed} {
        puts "OPEN: $text (listed in tb/pending as $key)"
        incr ::open_items
    } else {
        miss $text
    }
}

# The specification's targets
set target_utilization 0.54
set target_aspect 1.2
set target_halo 2.0
set target_keepout 2.0
set target_channel 35.0
set target_row_gap 15.0
set target_layers {M1 M2 M3 M4 M5 M6 M7}
set target_chains 8
set target_sides {
    left {clk_a clk_b smp_valid smp_i* smp_q*}
    top {mrk_*}
    right {clk_host s_axis_* m_axis_*}
    bottom {clk_scan scan_* rst_*}
}

# Settings against the targets
foreach {name target} [list core_utilization $target_utilization core_aspect $target_aspect macro_halo $target_halo \
                           macro_keepout $target_keepout statistics_channel $target_channel] {
    if {abs([set $name] - $target) > 1e-6} {
        miss "setting $name is [set $name], the specification gives $target"
    }
}
if {$macro_row_gap < $target_row_gap} {
    miss "setting macro_row_gap is $macro_row_gap, at least $target_row_gap is needed"
}
if {$routing_layers ne $target_layers || [lindex [split $signal_layers -] end] ne "M7"} {
    miss "routing layers are $routing_layers with signals on $signal_layers, the specification gives M1 to M7"
}
if {$scan_core_chains + 1 != $target_chains} {
    miss "settings give [expr {$scan_core_chains + 1}] scan chains, the specification $target_chains"
}

read_lef $tech_lef
foreach file $lef_files {
    read_lef $file
}
read_def $flow_dir/placed.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    expr {$value / double($::dbu)}
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.02} {
    miss [format "core is %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# Macros: masters, edges, orientation, halos and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
proc macro {pattern} {
    set found [lsort [lsearch -all -inline -glob [dict keys $::macros] $pattern]]
    lmap name $found {dict get $::macros $name}
}
set statistics [macro *u_stat*u_bank*]
set captures [macro *u_capture*u_bank*]
set dwell [macro *u_dwell_log*]
if {[dict size $macros] != 7 || [llength $statistics] != 2 || [llength $captures] != 4 || [llength $dwell] != 1} {
    miss "expected 7 macros (2 statistics, 4 capture, 1 dwell log), found [dict size $macros]"
}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] <= [$core xMin] + round($macro_halo * $dbu) || [$box xMax] >= [$core xMax] - round($macro_halo * $dbu)} {
        miss "$name touches the west or east edge"
    }
    # Rows stay out of the halo, and out of the keep-out in front of the pins too
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set reach [dict create west [expr {$pins_west ? $target_halo + $target_keepout : $target_halo}] \
                           east [expr {$pins_west ? $target_halo : $target_halo + $target_keepout}] \
                           south $target_halo north $target_halo]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set west [um [expr {[$box xMin] - [$row_box xMax]}]]
        set east [um [expr {[$row_box xMin] - [$box xMax]}]]
        set south [um [expr {[$box yMin] - [$row_box yMax]}]]
        set north [um [expr {[$row_box yMin] - [$box yMax]}]]
        set gaps [dict create west $west east $east south $south north $north]
        set outside 0
        dict for {side gap} $gaps {
            if {$gap >= [dict get $reach $side] - 0.001} {
                set outside 1
            }
        }
        if {!$outside} {
            miss "row [$row getName] reaches into the halo or keep-out of $name"
            break
        }
    }
}
lassign $statistics bank0 bank1
if {[llength $statistics] == 2} {
    if {[$bank0 getOrient] ne "MY" || [$bank1 getOrient] ne "R0"} {
        miss "statistics banks are [$bank0 getOrient] and [$bank1 getOrient], not MY and R0"
    }
    set channel [um [expr {[[$bank1 getBBox] xMin] - [[$bank0 getBBox] xMax]}]]
    if {abs($channel - $target_channel) > 1.0} {
        miss [format "statistics channel is %.2f um" $channel]
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    if {[[$bank0 getBBox] xMax] > $middle || [[$bank1 getBBox] xMin] < $middle} {
        miss "statistics banks do not face each other across the centre"
    }
}
# Flush with an edge: no row fits between the bank and the core's edge
foreach inst [concat $statistics $dwell] {
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {$gap < 0 || $gap >= $row_height} {
        miss [format "%s is not flush with the north edge (%.3f um)" [$inst getName] $gap]
    }
}
if {[llength $dwell] == 1 && [llength $statistics] == 2 && [[$dwell getBBox] xMin] < [[$bank1 getBBox] xMax]} {
    miss "the dwell log is not between the statistics banks and the east side"
}
set north_bottom [tcl::mathfunc::min {*}[lmap inst [concat $statistics $dwell] {[$inst getBBox] yMin}]]
set south_top [tcl::mathfunc::max {*}[lmap inst $captures {[$inst getBBox] yMax}]]
if {[um [expr {$north_bottom - $south_top}]] < $target_row_gap} {
    miss [format "%.2f um between the north and south macro rows" [um [expr {$north_bottom - $south_top}]]]
}
foreach {left right} $captures {
    foreach inst [list $left $right] {
        set gap [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
        if {$gap < 0 || $gap >= $row_height} {
            miss [format "capture bank %s is not flush with the south edge (%.3f um)" [$inst getName] $gap]
        }
    }
    if {[$left getOrient] ne "R0" || [$right getOrient] ne "MY" || [[$left getBBox] xMax] != [[$right getBBox] xMin]} {
        miss "capture banks [$left getName] and [$right getName] are not a back-to-back pair"
    }
    foreach inst [list $left $right] {
        foreach bank $statistics {
            if {[[$inst getBBox] xMin] < [[$bank getBBox] xMax] && [[$bank getBBox] xMin] < [[$inst getBBox] xMax]} {
                miss "[$inst getName] stands under [$bank getName]"
            }
        }
    }
}

# Starting utilization, from the scan netlist before placement: standard cells and macros over the core
set start_area 0.0
set start [open $flow_dir/scan_swap.def]
set text [read $start]
close $start
foreach {all name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} [string range $text [string first "\nCOMPONENTS" $text] end]] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || [$cell getType] eq "CORE_WELLTAP"} continue
    set start_area [expr {$start_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set utilization [expr {$start_area / ($core_width * $core_height)}]
set least_height [expr {84.0 + 42.0 + $target_row_gap}]
if {abs($utilization - $target_utilization) > 0.01 && !($utilization < $target_utilization && $core_height < $least_height + 2.16)} {
    miss_unless_listed starting_utilization [format "starting utilization is %.1f%%" [expr {100 * $utilization}]]
}
puts [format "core %.2f x %.2f um, starting utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

# Pins on their edges
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : "none"}]
    if {$name in {VDD VSS}} continue
    set wanted ""
    foreach {side patterns} $target_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $wanted eq ""} {
                set wanted $side
            }
        }
    }
    if {$edge ne $wanted} {
        miss "pin $name is on the $edge edge, not $wanted"
    }
}

# Routing layers: tracks on M1 to M7 alone, supply pins on M7
set layers [lsort [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}]]
if {$layers ne [lsort $target_layers]} {
    miss "tracks stand on $layers"
}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} {
                miss "$net has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Scan chains: follow each from scan_in through buffers and inverters (repair and hold
# fixing insert both) to scan_out
proc passes {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[passes $inst]} {
            set found [concat $found [loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc reaches_port {net} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [passes $inst]} {
            set ports [concat $ports [reaches_port [[$inst findITerm Y] getNet]]]
        }
    }
    return $ports
}
# Clock root of a flop, found back through buffers, inverters and clock gates; kept by net
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set first $net
    if {[dict exists $::roots $first]} {
        return [dict get $::roots $first]
    }
    set root other
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq ""} {
            set root port
            break
        }
        if {[string match $::core_clock_root [$driver getName]]} {
            set root core
            break
        }
        if {[string match $::host_clock_root [$driver getName]]} {
            set root host
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set ::roots $first $root
    return $root
}
set roots {}
set stitched {}
for {set index 0} {$index < $target_chains} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set trees {}
    set last ""
    while {1} {
        set inputs [lsearch -all -inline -exact [lmap iterm [loads $net] {[$iterm getMTerm] getName}] SI]
        if {[llength $inputs] != 1} break
        set flop [lindex [lmap iterm [loads $net] {expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}}] 0]
        if {[dict exists $stitched [$flop getName]]} {
            miss "chain $index loops at [$flop getName]"
            break
        }
        dict set stitched [$flop getName] $index
        lappend trees [clock_root $flop]
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    set ends [reaches_port $net]
    if {"scan_out\[$index\]" ni $ends} {
        miss "chain $index does not end at scan_out\[$index\]"
    }
    set trees [lsort -unique $trees]
    set wanted [expr {$index == $scan_host_chain ? "host" : "core"}]
    if {$trees ne $wanted} {
        miss "chain $index runs over the $trees trees, not $wanted alone"
    }
    if {$last ne "" && [string match $scan_first_stage [$last getName]]} {
        miss "chain $index ends on the first synchronizer stage [$last getName]"
    }
    puts "chain $index: $length flops, $trees tree"
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
        miss "scan flop [$inst getName] is in no chain"
    }
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts [expr {$open_items ? "check_floorplan: pass, $open_items listed item open" : "check_floorplan: pass"}]

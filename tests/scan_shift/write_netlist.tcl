# Netlist of the placed, scan-stitched layout, and the length and inversions of every chain.
# The layout flow writes DEF but no netlist, so OpenROAD reads the DEF and writes one.
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$flow_dir/placed.def"}]

set block [ord::get_db_block]

# A net that keeps a port's name after the port moved to another net would be written as that
# port, with a second driver, so the written netlist would not match the layout.
set aliases 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        puts "net [$net getName] is not the port's net"
        incr aliases
    }
}
if {$aliases > 0} {
    exit 1
}

set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/sifaka_evm_placed.v

# Follow one chain from scan_in to scan_out. Between flops the path may pass buffers and
# inverters that placement added, and a flop's output also drives its functional loads.
proc scan_successor {net} {
    set frontier [list [list $net 0]]
    set seen [dict create]
    set found {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item current inversions
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next [list $output $inversions] }
                } elseif {[regexp {^(INV|CKINV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next [list $output [expr {$inversions + 1}]] }
                }
            }
        }
        set frontier $next
    }
    return $found
}

set report [open $out_dir/chains.f w]
set failures 0
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    set inversions 0
    set end ""
    while {$net ne "NULL" && $flops < 100000} {
        set successors [scan_successor $net]
        if {[llength $successors] != 1} {
            puts "chain $index: [llength $successors] scan successors after $flops flops"
            incr failures
            break
        }
        lassign [lindex $successors 0] kind target path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr flops
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "chain $index: ends at '$end' after $flops flops"
        incr failures
    }
    puts "chain $index: $flops flops, $inversions inversions, scan_in\[$index\] to $end"
    puts $report "+chain_length_$index=$flops"
    puts $report "+chain_inversions_$index=$inversions"
}
close $report
if {$failures > 0} {
    puts "write_netlist: $failures chains could not be followed"
    exit 1
}

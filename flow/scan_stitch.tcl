# Scan stitching by location: seven chains over clk_core registers, one over the host registers
source flow/common.tcl
open_stage place_global

set block [ord::get_db_block]

# Clock root of a flop: follow the clock net back through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return port
        }
        set name [$driver getName]
        if {[string match $::core_clock_root $name]} {
            return core
        }
        if {[string match $::host_clock_root $name]} {
            return host
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return other
        }
        set net [$input getNet]
    }
    return other
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up one half of a band and down the other, so that a chain starts and ends at the south edge
proc route_band {flops} {
    set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $by_x $half end]]
    concat $up $down
}

# A chain never ends on a synchronizer's first stage: the last other flop moves to the end
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    if {![string match $::scan_first_stage [[lindex $chain $last] getName]]} {
        return $chain
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::scan_first_stage [[lindex $chain $index] getName]]} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "scan stitch: a chain holds first synchronizer stages only"
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
        $iterm connect $net
    }
    return $net
}

# An unread net goes, and with it a driving tie cell or buffer that drives nothing else
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]] \
                && ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set input "NULL"
        if {$driver ne ""} {
            set pin [$driver findITerm A]
            if {$pin ne "NULL"} {
                set input [$pin getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# Scan flops by tree
set core_flops {}
set host_flops {}
# Placement may already have given a scan flop another threshold voltage or drive, so every SDFH
# cell is taken, not only the swap stage's own master
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_root $inst] {
        core { lappend core_flops $inst }
        host { lappend host_flops $inst }
        default { error "scan stitch: [$inst getName] is clocked from neither clk_core nor the host root" }
    }
}

# Core chains in bands from west to east, given to the core scan ports in their order along the edge
set by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $core_flops]
set ports {}
for {set index 0} {$index < $scan_core_chains} {incr index} {
    set box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
    lappend ports [list $index [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]
set chains {}
set count [llength $by_x]
for {set band 0} {$band < $scan_core_chains} {incr band} {
    set first [expr {$band * $count / $scan_core_chains}]
    set last [expr {($band + 1) * $count / $scan_core_chains - 1}]
    dict set chains [lindex $ports $band 0] [safe_end [route_band [lrange $by_x $first $last]]]
}
dict set chains $scan_host_chain [safe_end [route_band $host_flops]]

# Wiring: scan_in to the first flop, each output to the next scan input, the last output to scan_out
dict for {index chain} $chains {
    set previous [port_net scan_in\[$index\]]
    foreach flop $chain {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [output_net $flop]
    }
    # The RTL ties scan_out low until stitching, so the tie cell and the port buffer that
    # synthesis put behind it go with the tie net
    set bterm [$block findBTerm scan_out\[$index\]]
    set tied [$bterm getNet]
    $bterm disconnect
    remove_unread $tied
    $bterm connect $previous
    puts "scan chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

save_stage scan_stitch

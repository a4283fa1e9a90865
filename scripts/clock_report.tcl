# Clock report of one mode at one corner: insertion, skew, tree structure and clock pin slew
source scripts/clock_session.tcl
set skew_limit 80.0
set insertion_limit 350.0

foreach name {CLOCK_TEXT CLOCK_CSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set text [open $::env(CLOCK_TEXT) w]
set csv [open $::env(CLOCK_CSV) w]
set corner_name [dict get {slow SS fast FF} $corner]
if {$mode in {shift capture}} {
    open_clock_gates $mode
}

proc line {args} {
    puts $::text [format {*}$args]
}

proc figure {domain item value} {
    puts $::csv [format "%s,%s,%s,%s,%.1f" $::mode $::corner $domain $item $value]
}

# Cells between a clock net and the sinks, by master, the number of cells above each sink, and
# the clock input pins of those cells and of the cells where the walk stops. The walk stops at
# the sinks and at cells that match a stop pattern, and follows only pins that carry a clock.
proc walk_tree {start sinks {stops {}}} {
    set cells {}
    set depths {}
    set inputs {}
    set frontier [list $start 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net depth} $frontier {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[dict exists $sinks [get_full_name $load]]} {
                    dict incr depths $depth
                    continue
                }
                set cell [get_cells -of_objects $load]
                set stopped 0
                foreach pattern $stops {
                    if {[string match $pattern [get_full_name $cell]]} {
                        set stopped 1
                    }
                }
                lappend inputs $load
                if {$stopped} continue
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        dict incr cells [get_property $cell ref_name]
                        lappend next [get_nets -of_objects $output] [expr {$depth + 1}]
                    }
                }
            }
        }
        set frontier $next
    }
    list $cells $depths $inputs
}

# Clock pins of a domain's registers and SRAMs, by name and as pins
proc domain_sinks {clock} {
    lassign [clock_sinks $clock] registers macros
    set names {}
    foreach pin [concat $registers $macros] {
        dict set names [get_full_name $pin] 1
    }
    list $names [concat $registers $macros]
}

proc report_cells {domain part cells} {
    set total [tcl::mathop::+ 0 {*}[dict values $cells]]
    line "  %s cells: %d" $part $total
    foreach {master count} [lsort -stride 2 -index 0 $cells] {
        line "    %-26s %5d" $master $count
    }
    figure $domain ${part}_cells $total
}

# Largest late slew at a set of pins, in ps, with the pin
proc worst_slew {pins} {
    set worst {"" 0.0}
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > [lindex $worst 1]} {
            set worst [list [get_full_name $pin] $slew]
        }
    }
    return $worst
}

line "%s at %s (%s corner), layout %s, parasitics %s" $mode $corner_name $corner [file tail $layout_def] $parasitics

# clk_core insertion from its source pin
set insertion [core_insertion $mode]
set times [dict values [dict get $insertion arrivals]]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set average [mean $times]
set switch_out [dict get $insertion switch_out]
set trunk [dict get $insertion trunk]
if {$mode in {shift capture}} {
    set bound "reported only"
} else {
    set bound [format "limit %.0f ps" $insertion_limit]
}
line ""
line "clk_core insertion from the %s pin through the switch (%s)" [dict get $insertion source] $bound
line "  min %.1f ps, mean %.1f ps, max %.1f ps over %d registers and %d SRAMs" $earliest $average $latest \
    [llength [dict get $insertion registers]] [llength [dict get $insertion macros]]
line "  trunk %.1f ps, switch %.1f ps, tree %.1f to %.1f ps (mean %.1f ps)" $trunk [expr {$switch_out - $trunk}] \
    [expr {$earliest - $switch_out}] [expr {$latest - $switch_out}] [expr {$average - $switch_out}]
line "  first cell behind the pin %.1f ps after the edge at the port driver, left out (max %.1f ps with it)" \
    [dict get $insertion pin_time] [expr {$latest + [dict get $insertion pin_time]}]
figure clk_core insertion_min $earliest
figure clk_core insertion_mean $average
figure clk_core insertion_max $latest
figure clk_core trunk $trunk
figure clk_core switch [expr {$switch_out - $trunk}]
figure clk_core tree_min [expr {$earliest - $switch_out}]
figure clk_core tree_max [expr {$latest - $switch_out}]
figure clk_core driver_to_first_cell [dict get $insertion pin_time]

# Skew per domain, with each SRAM's lead on the register mean
set misses {}
set domains {}
foreach clock [skew_domains $mode] {
    set domain [domain_skew $clock]
    dict set domains $clock $domain
    set skew [dict get $domain skew]
    set register_mean [dict get $domain register_mean]
    line ""
    line "%s skew %.1f ps over %d registers and %d SRAMs (limit %.0f ps), registers alone %.1f ps" $clock $skew \
        [llength [dict get $domain registers]] [llength [dict get $domain macros]] $skew_limit \
        [dict get $domain register_spread]
    line "  earliest %s, %.1f ps after the edge at the port driver" {*}[dict get $domain earliest]
    line "  latest %s, %.1f ps after the edge at the port driver" {*}[dict get $domain latest]
    line "  register mean %.1f ps after the edge at the port driver" $register_mean
    figure $clock skew $skew
    figure $clock register_mean $register_mean
    figure $clock register_spread [dict get $domain register_spread]
    foreach pin [dict get $domain macros] {
        set name [get_full_name $pin]
        set lead [expr {$register_mean - [dict get $domain arrivals $name]}]
        line "  SRAM %-40s lead %5.1f ps on the register mean" $name $lead
        figure $clock lead:$name $lead
    }
    if {$skew > $skew_limit} {
        lappend misses [format "%s skew %.1f ps" $clock $skew]
    }
}

# Host registers in capture, on clk_scan through the test multiplexer. Hold between them and the
# core registers is an ordinary check of one clock, so the offset of the two means is reported.
if {$mode eq "capture"} {
    set host_domain [dict get $domains clk_scan]
    set pin_time [dict get $insertion pin_time]
    set host_times [lmap time [dict values [dict get $host_domain arrivals]] {expr {$time - $pin_time}}]
    set host_mean [expr {[dict get $host_domain register_mean] - $pin_time}]
    set core_mean [expr {[dict get $domains clk_core register_mean] - $pin_time}]
    line ""
    line "clk_scan insertion from the clk_scan pin through the test multiplexer to the host registers (reported only)"
    line "  min %.1f ps, mean %.1f ps, max %.1f ps over %d registers" [tcl::mathfunc::min {*}$host_times] \
        [mean $host_times] [tcl::mathfunc::max {*}$host_times] [llength $host_times]
    line "  core register mean %.1f ps, %.1f ps after the host register mean" $core_mean [expr {$core_mean - $host_mean}]
    figure clk_scan insertion_min [tcl::mathfunc::min {*}$host_times]
    figure clk_scan insertion_mean [mean $host_times]
    figure clk_scan insertion_max [tcl::mathfunc::max {*}$host_times]
    figure clk_scan core_after_host [expr {$core_mean - $host_mean}]
}

# Tree structure: the trunk from the source pin to the switch, then the tree below the switch
lassign [domain_sinks clk_core] core_sinks core_pins
lassign [walk_tree [get_nets [dict get $insertion source]] {} [list $clock_switch $host_clock_mux]] trunk_cells trunk_depths trunk_inputs
lassign [walk_tree [get_nets -of_objects [get_pins $core_clock_root/Y]] $core_sinks] tree_cells depths tree_inputs
line ""
line "clk_core trunk from the %s pin to the switch, and tree below the switch" [dict get $insertion source]
report_cells clk_core trunk $trunk_cells
report_cells clk_core tree $tree_cells
line "  cells above a sink: %s" [join [lmap {depth count} [lsort -integer -stride 2 -index 0 $depths] {format "%d for %d sinks" $depth $count}] ", "]
figure clk_core levels_min [tcl::mathfunc::min {*}[dict keys $depths]]
figure clk_core levels_max [tcl::mathfunc::max {*}[dict keys $depths]]
lassign [worst_slew $core_pins] pin slew
line "  largest slew at a clock pin: %.1f ps at %s" $slew $pin
figure clk_core sink_slew_max $slew
lassign [worst_slew [concat $trunk_inputs $tree_inputs]] pin slew
line "  largest slew at a trunk or tree cell input: %.1f ps at %s" $slew $pin
figure clk_core tree_slew_max $slew

# Host tree: from the clk_host pin, or in capture from the clk_scan pin through the test multiplexer
if {$mode ne "shift"} {
    if {$mode eq "capture"} {
        set host_domain clk_scan
        lassign [domain_sinks clk_scan] host_sinks host_pins
        lassign [walk_tree [get_nets clk_scan] $host_sinks [list $clock_switch]] host_cells depths host_inputs
        line ""
        line "Host register tree from the clk_scan pin through the test multiplexer"
    } else {
        set host_domain clk_host
        lassign [domain_sinks clk_host] host_sinks host_pins
        lassign [walk_tree [get_nets clk_host] $host_sinks] host_cells depths host_inputs
        line ""
        line "clk_host tree from its pin"
    }
    report_cells $host_domain tree $host_cells
    line "  cells above a sink: %s" [join [lmap {depth count} [lsort -integer -stride 2 -index 0 $depths] {format "%d for %d sinks" $depth $count}] ", "]
    figure $host_domain levels_min [tcl::mathfunc::min {*}[dict keys $depths]]
    figure $host_domain levels_max [tcl::mathfunc::max {*}[dict keys $depths]]
    lassign [worst_slew $host_pins] pin slew
    line "  largest slew at a clock pin: %.1f ps at %s" $slew $pin
    figure $host_domain sink_slew_max $slew
    lassign [worst_slew $host_inputs] pin slew
    line "  largest slew at a tree cell input: %.1f ps at %s" $slew $pin
    figure $host_domain tree_slew_max $slew
}

line ""
if {[llength $misses]} {
    line "MISS: %s" [join $misses ", "]
} else {
    line "%s %s: every skew within %.0f ps" $mode $corner $skew_limit
}
close $text
close $csv
puts "clock_report $mode $corner: written"

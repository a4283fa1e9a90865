# Flat timing of the ports of one mode and corner, at the clock slews, input slews and output loads
# of a points file, for the timing models
source scripts/clock_session.tcl

foreach name {MODEL_CLOCKS MODEL_POINTS MODEL_FLAT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
if {$mode in {shift capture}} {
    open_clock_gates $mode
}

# Clock ports, with each generated clock counted as its master's port
set masters {}
set input [open $::env(MODEL_CLOCKS)]
foreach line [split [string trim [read $input]] \n] {
    lassign $line kind clock master
    if {$kind ni {clock generated}} {
        error "$::env(MODEL_CLOCKS): unreadable line $line"
    }
    dict set masters $clock $master
}
close $input
set clock_ports {}
dict for {clock master} $masters {
    if {$clock eq $master && [llength [get_clocks -quiet $clock]]} {
        lappend clock_ports $clock
    }
}
if {![llength $clock_ports]} {
    error "$::env(MODEL_CLOCKS) names no clock of the mode"
}

proc port_clock {clock} {
    dict get $::masters [get_name $clock]
}

proc family {clock} {
    set members {}
    dict for {name master} $::masters {
        if {$master eq $clock && [llength [get_clocks -quiet $name]]} {
            lappend members $name
        }
    }
    get_clocks $members
}

# Points: a list of values for each port, or for every port of its kind under *. The i-th
# clock slew is timed with every j-th input slew and output load, each port at its own value.
set points {clock {} input {} output {}}
set input [open $::env(MODEL_POINTS)]
foreach line [split [string trim [read $input]] \n] {
    set values [lassign $line kind port]
    if {![dict exists $points $kind] || ![llength $values]} {
        error "$::env(MODEL_POINTS): unreadable line $line"
    }
    dict set points $kind $port $values
}
close $input

proc ports_of {kind candidates} {
    set ports {}
    foreach port $candidates {
        set name [get_name $port]
        if {[dict exists $::points $kind $name]} {
            dict set ports $name [dict get $::points $kind $name]
        } elseif {[dict exists $::points $kind *]} {
            dict set ports $name [dict get $::points $kind *]
        }
    }
    return $ports
}

set data_candidates {}
foreach port [all_inputs] {
    if {[get_name $port] ni [dict keys $masters]} {
        lappend data_candidates $port
    }
}
set clock_points [ports_of clock [get_ports $clock_ports]]
set input_points [ports_of input $data_candidates]
set output_points [ports_of output [all_outputs]]
set clock_count [tcl::mathfunc::max 1 {*}[lmap values [dict values $clock_points] {llength $values}]]
set data_count [tcl::mathfunc::max 1 {*}[lmap values [concat [dict values $input_points] [dict values $output_points]] {llength $values}]]

proc point {values index} {
    lindex $values [expr {min($index, [llength $values] - 1)}]
}

set flat [open $::env(MODEL_FLAT) w]
proc record {args} {
    puts $::flat [join $args " "]
}

# Least period of each clock port over its own paths and those of its generated clocks, with the
# constraints' setup uncertainty, as sign-off counts it
set_input_transition 0 [get_ports $clock_ports]
foreach clock [dict keys $clock_points] {
    set periods {}
    foreach member [family $clock] {
        with_output_to_variable text [list report_clock_min_period -clocks $member]
        if {[regexp {period_min = ([-0-9.]+)} $text -> period] && $period > 0} {
            lappend periods $period
        }
    }
    if {[llength $periods]} {
        record minimum_period $clock $clock rise 0 - [tcl::mathfunc::max {*}$periods]
    }
}

# Every port is timed from the edge at a clock pin at time zero, with no uncertainty, so a setup
# slack S gives the requirement period - S and a hold slack H the requirement -H, as a model's
# checks count them
set_clock_uncertainty 0 [all_clocks]

# Worst check from an input edge into the registers of one clock port, late or early
proc port_check {port edge delay clock} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from $port -to [family $clock] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Clock-to-output times at an output for each clock port that launches a path to it:
# {clock type rise_early rise_late fall_early fall_late ...}
proc output_times {port} {
    with_output_to_variable text [list report_arrival -digits 3 $port]
    set times {}
    foreach {match clock sense rise_early rise_late fall_early fall_late} [regexp -all -inline \
            {\((\S+) (\^|v)\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
        lappend times [port_clock [get_clocks $clock]] [expr {$sense eq "^" ? "rising_edge" : "falling_edge"}] \
            $rise_early $rise_late $fall_early $fall_late
    }
    return $times
}

# Shortest pulses that the registers of each clock port accept, as widths at the port:
# {{clock high|low} width ...}, the pulse at the port less the worst slack
proc pulse_widths {} {
    with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 10000000 -digits 3}
    set widths {}
    foreach block [lrange [split [string map [list "\nPin: " \x01] "\n$text"] \x01] 1 end] {
        set edges {}
        set slack ""
        foreach line [split $block \n] {
            if {[regexp {^ *([-0-9.]+) +[-0-9.]+ +clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
                lappend edges $time $clock $edge
            } else {
                regexp {^ *([-0-9.]+) +slack} $line -> slack
            }
        }
        if {[llength $edges] != 6 || $slack eq ""} {
            error "unreadable pulse width check at [lindex [split $block \n] 0]"
        }
        lassign $edges open clock edge close
        set key [list [port_clock [get_clocks $clock]] [expr {$edge eq "rise" ? "high" : "low"}]]
        set width [expr {$close - $open - $slack}]
        if {![dict exists $widths $key] || $width > [dict get $widths $key]} {
            dict set widths $key $width
        }
    }
    return $widths
}

proc set_clock_slews {i} {
    dict for {clock values} $::clock_points {
        set_input_transition [point $values $i] [get_ports $clock]
    }
}

proc set_data_points {j} {
    dict for {port values} $::input_points {
        set_input_transition [point $values $j] [get_ports $port]
    }
    dict for {port values} $::output_points {
        set_load [point $values $j] [get_ports $port]
    }
}

# Clocks and outputs
for {set i 0} {$i < $clock_count} {incr i} {
    set_clock_slews $i

    # Clock tree and pulse widths depend on the clock slew alone
    dict for {clock values} $clock_points {
        set slew [point $values $i]
        foreach sense {rise fall} {
            set early {}
            set late {}
            foreach member [family $clock] {
                with_output_to_variable text [list report_clock_latency -clock $member -digits 3]
                if {[regexp "$sense -> $sense\n.*?\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency\n" $text -> low high]} {
                    lappend early $low
                    lappend late $high
                }
            }
            if {[llength $late]} {
                record max_clock_tree_path $clock $clock $sense $slew - [tcl::mathfunc::max {*}$late]
                record min_clock_tree_path $clock $clock $sense $slew - [tcl::mathfunc::min {*}$early]
            }
        }
    }
    dict for {key width} [pulse_widths] {
        lassign $key clock pulse
        if {[dict exists $clock_points $clock]} {
            record min_pulse_width $clock $clock [dict get {high rise low fall} $pulse] \
                [point [dict get $clock_points $clock] $i] - [format %.3f $width]
        }
    }

    for {set j 0} {$j < $data_count} {incr j} {
        set_data_points $j
        dict for {port values} $output_points {
            set load [point $values $j]
            set object [get_ports $port]
            foreach {clock type rise_early rise_late fall_early fall_late} [output_times $object] {
                if {![dict exists $clock_points $clock]} continue
                set slew [point [dict get $clock_points $clock] $i]
                record ${type}_early $port $clock rise $slew $load $rise_early
                record ${type}_early $port $clock fall $slew $load $fall_early
                record ${type}_late $port $clock rise $slew $load $rise_late
                record ${type}_late $port $clock fall $slew $load $fall_late
                record transition_early $port $clock rise $slew $load [get_property $object slew_min_rise]
                record transition_early $port $clock fall $slew $load [get_property $object slew_min_fall]
                record transition_late $port $clock rise $slew $load [get_property $object slew_max_rise]
                record transition_late $port $clock fall $slew $load [get_property $object slew_max_fall]
            }
        }
    }
}

# Inputs, launched from each clock port in turn. A new input delay retimes the whole block, so
# each clock's delays are set once for all its points.
if {[dict size $input_points]} {
    set inputs [get_ports [dict keys $input_points]]
    dict for {clock values} $clock_points {
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $clock $inputs
        for {set i 0} {$i < $clock_count} {incr i} {
            set_clock_slews $i
            set slew [point $values $i]
            for {set j 0} {$j < $data_count} {incr j} {
                set_data_points $j
                dict for {port data_values} $input_points {
                    set data_slew [point $data_values $j]
                    set object [get_ports $port]
                    foreach edge {rise fall} {
                        set slack [port_check $object $edge max $clock]
                        if {$slack ne ""} {
                            record setup $port $clock $edge $slew $data_slew [format %.3f [expr {$period - $slack}]]
                        }
                        set slack [port_check $object $edge min $clock]
                        if {$slack ne ""} {
                            record hold $port $clock $edge $slew $data_slew [format %.3f [expr {-$slack}]]
                        }
                    }
                }
            }
        }
        unset_input_delay -clock $clock $inputs
    }
}

# Paths from an input straight to an output, which a model holds as combinational arcs, at the
# first point of every port
set_clock_slews 0
set_data_points 0
if {[dict size $input_points] && [dict size $output_points]} {
    set_input_delay 0 -clock [lindex $clock_ports 0] [get_ports [dict keys $input_points]]
    foreach edge {rise fall} {
        foreach path [find_timing_paths -from [get_ports [dict keys $input_points]] \
                          -${edge}_to [get_ports [dict keys $output_points]] -unconstrained -path_delay max \
                          -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
            set start [get_name [get_property $path startpoint]]
            set end [get_name [get_property $path endpoint]]
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            record combinational $end $start $edge [point [dict get $input_points $start] 0] \
                [point [dict get $output_points $end] 0] $arrival
        }
    }
}
close $flat
puts "model_flat $mode $corner: [file tail $::env(MODEL_FLAT)] written"

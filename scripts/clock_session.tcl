# Loads a layout for clock measurements: one mode at one corner, clocks propagated
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212

foreach name {CLOCK_DEF CLOCK_MODE CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set layout_def $::env(CLOCK_DEF)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout_spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set layout_edits [expr {[info exists ::env(CLOCK_EDITS)] ? $::env(CLOCK_EDITS) : ""}]
if {![dict exists $mode_constraints $mode]} {
    error "mode $mode is none of [dict keys $mode_constraints]"
}
foreach file [list $layout_def $layout_spef $layout_edits] {
    if {$file ne "" && ![file exists $file]} {
        error "$file is missing"
    }
}

# One corner per session, since the SRAMs have a single view that both corners would share
switch $corner {
    slow {set corner_libs $lib_files}
    fast {set corner_libs $fast_lib_files}
    default {error "corner $corner is neither slow nor fast"}
}
foreach file $corner_libs {
    read_liberty $file
}
read_lef $tech_lef
foreach file $lef_files {
    read_lef $file
}
read_def $layout_def

# Extracted parasitics where a SPEF is given, else wires estimated from placement
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$layout_spef ne ""} {
    read_spef $layout_spef
    set parasitics "extracted ([file tail $layout_spef])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The mode's constraints with the tree built, so every clock is propagated
set clock_tree_built 1
read_sdc [dict get $mode_constraints $mode]
set_propagated_clock [all_clocks]

# Damage for the failing cases, applied after the constraints
if {$layout_edits ne ""} {
    source $layout_edits
    set parasitics "$parasitics, edited by [file tail $layout_edits]"
}
puts "[file tail $layout_def], $mode at the $corner corner, parasitics $parasitics"

# Late arrival in ps of the rising clock edge at a pin, and whether the edge arrives there rising
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    error "no rising arrival of $clock at [get_full_name $pin]"
}

# Clock pins of the registers and SRAMs of a clock. Clock gates and cells that drive a clock
# onward are parts of the tree, not its sinks.
proc clock_sinks {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        if {[get_property $cell ref_name] in $::macro_masters} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        error "$clock reaches no register"
    }
    list $registers $macros
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

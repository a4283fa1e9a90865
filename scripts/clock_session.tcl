# Loads a layout for clock measurements and hand-off timing: one mode at one corner, clocks propagated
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
set layout_sdc [dict get $mode_constraints $mode]
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set layout_sdc $::env(CLOCK_SDC)
}
foreach file [list $layout_def $layout_spef $layout_edits $layout_sdc] {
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

# The mode's constraints, or a written copy of them, with the tree built, so every clock is propagated
set clock_tree_built 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]

# Damage for the failing cases, applied after the constraints
if {$layout_edits ne ""} {
    source $layout_edits
    set parasitics "$parasitics, edited by [file tail $layout_edits]"
}
puts "[file tail $layout_def], $mode at the $corner corner ([file tail $layout_sdc]), parasitics $parasitics"

# Late arrival in ps of the rising clock edge at a pin, and whether the edge arrives there rising
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    error "no rising arrival of $clock at [get_full_name $pin]"
}

# Clock pins of the registers and SRAMs of a clock. Clock gates and cells that drive a clock
# onward are parts of the tree, not its sinks. all_registers also gives a master clock the
# registers of its generated clocks (clk_core under clk_scan in capture), so those are taken off.
proc clock_sinks {clock} {
    set generated {}
    foreach other [all_clocks] {
        if {[get_name $other] ne $clock && [get_property $other is_generated]} {
            foreach pin [all_registers -clock $other -clock_pins] {
                dict set generated [get_full_name $pin] 1
            }
        }
    }
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $generated [get_full_name $pin]]} continue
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

# The clock pin that feeds clk_core in a mode, and the leg of the switch that passes it
proc core_source {mode} {
    dict get {func_a {clk_a a} func_b {clk_b b} func_a_g2 {clk_a a} func_b_g2 {clk_b b} shift {clk_scan scan} \
        capture {clk_scan scan}} $mode
}

# clk_core insertion in ps from the source pin through the switch to every register and SRAM.
# The timer puts the delay of the constraints' driving cell on the port itself, so the arrival
# at the first cell behind the pin is taken off every figure. That also drops the wire from the
# pin to that cell: a few microns where the trunk starts with a buffer at the pin.
proc core_insertion {mode} {
    lassign [core_source $mode] source leg
    set pin_loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $source] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pin_loads [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $source]
        }
    }
    set pin_time [tcl::mathfunc::min {*}$pin_loads]

    # Trunk to the leg's gate, then through the gate and the OR3 of the switch
    set trunk [expr {[late_arrival [get_pins u_clock_switch?u_gate_$leg/CLK] $source] - $pin_time}]
    set switch_out [expr {[late_arrival [get_pins $::core_clock_root/Y] clk_core] - $pin_time}]

    lassign [clock_sinks clk_core] registers macros
    set arrivals {}
    foreach pin [concat $registers $macros] {
        dict set arrivals [get_full_name $pin] [expr {[late_arrival $pin clk_core] - $pin_time}]
    }
    dict create source $source pin_time $pin_time trunk $trunk switch_out $switch_out \
        registers $registers macros $macros arrivals $arrivals
}

# Late arrivals at the registers and SRAMs of one clock, with the skew over both and the
# register mean that each SRAM's lead counts from
proc domain_skew {clock} {
    lassign [clock_sinks $clock] registers macros
    set arrivals {}
    foreach pin [concat $registers $macros] {
        dict set arrivals [get_full_name $pin] [late_arrival $pin $clock]
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    set register_times [lrange [dict values $arrivals] 0 [llength $registers]-1]
    dict create registers $registers macros $macros arrivals $arrivals \
        earliest [lrange $ranked 0 1] latest [lrange $ranked end-1 end] \
        skew [expr {[lindex $ranked end] - [lindex $ranked 1]}] \
        register_mean [mean $register_times] \
        register_spread [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
}

# Clock domains whose skew is held to the limit. In the test modes the test multiplexer passes
# clk_scan, so clk_host reaches no register. Capture times the host registers on clk_scan against
# the core registers as one clock, so they are a domain of their own there.
proc skew_domains {mode} {
    dict get {func_a {clk_core clk_host} func_b {clk_core clk_host} func_a_g2 {clk_core clk_host} func_b_g2 {clk_core clk_host} \
        shift {clk_core} capture {clk_core clk_scan}} $mode
}

# Shift holds scan_mode and scan_en at 1, and capture holds scan_mode at 1. The timer passes no
# rising edge through a clock gate whose enable or test enable is held at 1, so the scan leg (and
# in shift the gated registers) would have no clock. The constants are moved off the ports onto
# every load behind their buffers and inverters, and the clock gates' enables are left free.
# Every other cell sees the same values.
proc open_clock_gates {mode} {
    foreach port [dict get {shift {scan_mode scan_en} capture {scan_mode}} $mode] {
        unset_case_analysis [get_ports $port]
        hold_behind [get_nets $port] 1
    }
}

proc hold_behind {net value} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} continue
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            hold_behind [get_nets -of_objects $output] [expr {[string match INV* $master] ? !$value : $value}]
        } else {
            set_case_analysis $value $load
        }
    }
}

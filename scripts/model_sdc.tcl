# Constraints for the timing models and their flat reference, derived from a mode's written constraints
if {$argc != 4} {
    error "usage: tclsh scripts/model_sdc.tcl WRITTEN_SDC MODEL_SDC FLAT_SDC CLOCKS"
}
lassign $argv written_file model_file flat_file clocks_file
set input [open $written_file]
set text [read $input]
close $input

# Clock ports, and generated clocks made on inner pins with their masters
set clock_ports [regexp -all -inline {create_clock -name \S+ -period \S+ \[get_ports \{(\S+)\}\]} $text]
set clock_ports [lmap {match port} $clock_ports {set port}]
set masters {}
foreach {match clock master} [regexp -all -line -inline \
        {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\].*\[get_pins } $text] {
    dict set masters $clock $master
}
if {![llength $clock_ports]} {
    error "$written_file creates no clock on a port"
}

# The model's arcs must be related to clock ports, and the timer writes none for registers on a
# clock generated at an inner pin. Such a clock is replaced by its master, which reaches the same
# registers through the switch. No port keeps a driving cell: the arcs count from the pins and
# are characterised over the pins' own slews, and a clock port's driver would otherwise count
# into every arc. The port budgets go too, since they only time the paths outside the block.
set model {}
set flat {}
set joined [string map [list "\\\n" " "] $text]
foreach line [split $joined \n] {
    if {[regexp {^set_(input|output)_delay |^set_driving_cell } $line]} continue
    lappend flat $line
    if {[regexp {^create_generated_clock -name (\S+) } $line -> clock] && [dict exists $masters $clock]} continue
    set dropped 0
    dict for {clock master} $masters {
        if {[regexp "^set_(clock_uncertainty|propagated_clock) .*\[\{ \]$clock\[\} \]" "$line "]} {
            set dropped 1
        }
    }
    if {$dropped} continue
    dict for {clock master} $masters {
        set line [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$master}\]"] $line]
    }
    lappend model $line
}

set output [open $model_file w]
puts $output "# Timing model constraints derived from [file tail $written_file] by scripts/model_sdc.tcl"
puts $output [join $model \n]
close $output

# The flat reference keeps the generated clocks, so it also checks that their masters stand in
# for them in the model
set output [open $flat_file w]
puts $output "# Flat timing constraints for the model comparison, derived from [file tail $written_file] by scripts/model_sdc.tcl"
puts $output [join $flat \n]
close $output

# Clock ports, and generated clocks with their masters
set output [open $clocks_file w]
foreach port $clock_ports {
    puts $output "clock $port $port"
}
dict for {clock master} $masters {
    puts $output "generated $clock $master"
}
close $output
puts "$model_file: [llength $clock_ports] clock ports, [dict size $masters] generated clocks replaced by their masters"

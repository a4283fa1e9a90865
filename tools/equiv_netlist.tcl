# Copy of a netlist for eqcheck with some outputs of its top turned into plain wires:
# tclsh tools/equiv_netlist.tcl IN.v OUT.v PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# The top module comes first: its port list ends at the first semicolon
set end [string first ";" $text]
set header [string range $text 0 $end]
set body [string range $text [expr {$end + 1}] end]
set open [string first ( $header]

foreach port $ports {
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} [string range $header $open end]]
    if {$port ni $names} {
        error "equiv_netlist: $port is no port of the top in $source"
    }
    set kept [lsearch -all -inline -exact -not $names $port]
    set header "[string range $header 0 $open][join $kept ",\n    "]);"
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]} {
        error "equiv_netlist: no output declaration of $port in $source"
    }
}

set file [open $target w]
puts -nonewline $file $header$body
close $file

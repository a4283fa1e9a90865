# Parasitics of a routed layout, for the clock measurements
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach name {CLOCK_DEF CLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

read_lef $tech_lef
foreach file $lef_files {
    read_lef $file
}
read_def $::env(CLOCK_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)

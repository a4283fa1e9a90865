# Macro placement: statistics banks and dwell log on the north edge, capture banks on the south edge
source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]

proc snap {value step} {
    expr {$step * round($value / $step)}
}

# Place one bank; its halo and pin-access keep-out are cut out of the rows with the taps
proc place_bank {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

set statistics [macro_instances *u_stat*u_bank*]
set captures [macro_instances *u_capture*u_bank*]
set dwell_log [macro_instances *u_dwell_log*]
if {[llength $statistics] != 2 || [llength $captures] != 4 || [llength $dwell_log] != 1} {
    error "macros: expected 2 statistics, 4 capture and 1 dwell-log banks, found [llength $statistics], [llength $captures], [llength $dwell_log]"
}
set tall [[[lindex $statistics 0] getMaster] getWidth]
set bank_width [expr {[[[lindex $statistics 0] getMaster] getWidth] / double($dbu)}]
set tall_height [expr {[[[lindex $statistics 0] getMaster] getHeight] / double($dbu)}]
set short_height [expr {[[[lindex $captures 0] getMaster] getHeight] / double($dbu)}]
set short_width [expr {[[[lindex $captures 0] getMaster] getWidth] / double($dbu)}]

# The banks' pins are on M4 tracks only where a bank stands on the 0.048 um grid. A core edge off
# that grid leaves the bank at most one step inside it, a gap in which no row fits.
set south_y [expr {$macro_grid_y * ceil($core_bottom / $macro_grid_y - 1e-6)}]
set north_y [expr {$macro_grid_y * floor(($core_top - $tall_height) / $macro_grid_y + 1e-6)}]
set log_y [expr {$macro_grid_y * floor(($core_top - $short_height) / $macro_grid_y + 1e-6)}]

# Statistics banks face each other across the read-modify-write channel
set bank0_x [snap [expr {$middle - $statistics_channel / 2 - $bank_width}] $macro_grid_x]
set bank1_x [snap [expr {$middle + $statistics_channel / 2}] $macro_grid_x]
place_bank [lindex $statistics 0] $bank0_x $north_y MY
place_bank [lindex $statistics 1] $bank1_x $north_y R0

# Dwell log between the statistics banks and the host side, pins towards the host unit
set log_x [snap [expr {$core_right - $macro_edge_gap - $short_width}] $macro_grid_x]
place_bank $dwell_log $log_x $log_y MY

# Capture banks back to back in pairs, west and east of the statistics banks, pins outwards
set pair_west [snap [expr {$core_left + $macro_edge_gap}] $macro_grid_x]
set pair_east [snap [expr {$core_right - $macro_edge_gap - 2 * $short_width}] $macro_grid_x]
place_bank [lindex $captures 0] $pair_west $south_y R0
place_bank [lindex $captures 1] [expr {$pair_west + $short_width}] $south_y MY
place_bank [lindex $captures 2] $pair_east $south_y R0
place_bank [lindex $captures 3] [expr {$pair_east + $short_width}] $south_y MY

# Floorplan rules that the outline must leave room for
if {$pair_west + 2 * $short_width > $bank0_x || $pair_east < $bank1_x + $bank_width} {
    error "macros: the core is too narrow to keep the capture banks out from under the statistics banks"
}
if {$log_x < $bank1_x + $bank_width + 2 * $macro_halo} {
    error "macros: the dwell log overlaps the statistics bank 1"
}
if {$north_y - ($south_y + $short_height) < $macro_row_gap} {
    error [format "macros: %.2f um between the north and south macro rows, %.1f needed" \
        [expr {$north_y - $south_y - $short_height}] $macro_row_gap]
}

save_stage macros

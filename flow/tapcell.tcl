# Rows cut back around the macros, then well taps and row ends
source flow/common.tcl
open_stage pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
set pin_side [expr {round(($macro_halo + $macro_keepout) * $dbu)}]

# Each macro keeps its halo free of rows, widened by the pin-access keep-out on the side of
# its pins. Every pin stands on the macro's own west edge, which MY turns to the east.
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_west [expr {[$macro getOrient] in {R0 MX}}]
    set left [expr {[$box xMin] - ($pins_west ? $pin_side : $halo)}]
    set right [expr {[$box xMax] + ($pins_west ? $halo : $pin_side)}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $left || [$row_box xMin] >= $right || [$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$row_box yMin]
        set row_left [$row_box xMin]
        set row_right [$row_box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $row_left) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$row_left + $step * int(ceil(double($right - $row_left) / $step))}]
        set east_sites [expr {($row_right - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

save_stage tapcell

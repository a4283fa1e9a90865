# Floorplan: outline, rows and tracks
source flow/common.tcl

read_libraries
read_views
read_verilog $flow_dir/synth/$top.v
link_design $top
read_timing

# Cell area of the scan netlist: every flop that the scan swap takes counts as a scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_master [$db findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    foreach pattern $scan_swap_masters {
        if {[string match $pattern [$master getName]]} {
            set area $scan_area
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# Spare cells, counted for the whole grid, since the points that the SRAMs take are known only
# once the macros are placed
set spare_area 0.0
foreach {kind master count} $spare_cells {
    set spare_master [$db findMaster $master]
    set spare_area [expr {$spare_area + $count * [$spare_master getWidth] * [$spare_master getHeight] / double($dbu * $dbu)}]
}
set spare_area [expr {$spare_area * $spare_columns * $spare_rows}]
set cell_area [expr {$cell_area + $spare_area}]

# Core of the kept outline. It must hold the scan netlist within the starting utilization.
lassign $core_size core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $core_utilization} {
    puts [format "floorplan: the kept core holds the netlist at %.2f%%, over the %.0f%% point" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
puts [format "floorplan: cells %.1f um2 with %.1f um2 of spares, macros %.1f um2, core %.2f x %.2f um at %.1f%% utilization" \
    $cell_area $spare_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]

# Tracks of the platform, for the routing layers alone
set tracks [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
    if {[lindex $line 0] eq "make_tracks" && [lindex $line 1] in $routing_layers} {
        eval $line
    }
}
close $tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan

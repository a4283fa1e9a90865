# Runs one layout stage in laypnr under --no-guess: names the checks by which the stage ends, then sources it
set stage $::env(STAGE)
set checks [dict create \
    floorplan {clocked timed} \
    macros {} \
    pins {} \
    tapcell {} \
    pdn {power_grid} \
    scan_swap {} \
    spares {} \
    place_global {clocked timed} \
    scan_stitch {} \
    place_detail {placement power_grid clocked timed} \
    cts {placement power_grid clocked} \
    route_global {placement clocked} \
    route_detail {placement power_grid routed route_violations clocked} \
    eco {placement power_grid routed route_violations clocked} \
    eco_metal {placement power_grid routed route_violations clocked}]
check_run [dict get $checks $stage]
source flow/$stage.tcl

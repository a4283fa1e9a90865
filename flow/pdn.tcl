# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
source flow/common.tcl
open_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the chip's M8 straps land on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the kit's cut spacing, so the cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid: M5 straps across each macro reach its M4 supply pins. Its margin is half the
# placement halo, so that the core straps still reach the first rail beyond the halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn

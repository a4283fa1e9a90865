# Layout settings, by stage

set top sifaka_evm
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries: slow corner of the three flavours, SRAM views last
set lib_files {}
foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                      SEQ_${flavour}_SS_nldm_220123.lib] {
        lappend lib_files $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
set macro_masters {fakeram_256x64 fakeram_256x128}
foreach master $macro_masters {
    lappend lib_files $platform/lib/NLDM/$master.lib
}

# Fast corner for hold. The SRAMs have one view only, so both corners share it.
set fast_lib_files {}
foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_FF_nldm_211120.lib.gz INVBUF_${flavour}_FF_nldm_220122.lib.gz \
                      OA_${flavour}_FF_nldm_211120.lib.gz SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
                      SEQ_${flavour}_FF_nldm_220123.lib] {
        lappend fast_lib_files $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach master $macro_masters {
    lappend fast_lib_files $platform/lib/NLDM/$master.lib
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_files [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master $macro_masters {
    lappend lef_files $platform/lef/$master.lef
}
# Once the scan swap has placed them, the positive-edge scan flops may change size and threshold
# voltage in repair like any other cell. The falling-edge ones stay barred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set constraints constraints/flow.sdc
# Modes of both speed grades. Speed grade 2's plan periods are the shorter, so its modes bind the
# functional paths, and the base grade's func_a still binds its own margin.
set mode_constraints {func_a constraints/func_a.sdc func_b constraints/func_b.sdc func_a_g2 constraints/func_a_g2.sdc \
    func_b_g2 constraints/func_b_g2.sdc shift constraints/shift.sdc capture constraints/capture.sdc}

# Floorplan. The outline follows from the scan netlist with the spare cells, on the row and site
# grid. The margin is the least that is a whole number of rows (0.27 um) and of the SRAM pins' M4
# grid (0.048 um), so the south banks stand flush with the core edge with their pins on tracks. A
# north edge off that grid leaves the north banks less than 0.048 um inside it.
set core_utilization 0.54
set core_aspect 1.2
# The chip keeps its floorplan and its routes to the block, so the core is the one that release
# 1.3's netlist gave at the starting utilization, and this netlist must fit it
set core_size {208.980 174.150}
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_height_step $row_height
set core_width_step $site_width
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set signal_layers M2-M7
set clock_layers M6-M7

# Macros
set macro_halo 2.0
set macro_keepout 2.0
set statistics_channel 35.0
set macro_row_gap 15.0
set macro_edge_gap 16.0
set macro_grid_x 0.432
set macro_grid_y 0.048

# Pins
set pin_sides {
    left   {clk_a clk_b smp_valid smp_i* smp_q*}
    top    {mrk_trigger mrk_dwell mrk_frame}
    right  {clk_host s_axis_* m_axis_*}
    bottom {clk_scan scan_mode scan_en scan_in* scan_out* rst_clock_n rst_core_n rst_host_n}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 5.0
# Pin places of release 1.3's routed layout, written by scripts/kept_pins.py
set kept_pins flow/kept_pins.tcl

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
# M5 at the SRAM grid's pitch. The rows stop 2 um short of a bank, and at 5.4 um the first core
# strap beside a bank could land in that gap, leaving up to 4.8 um of rail fed from one end.
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 2.0
set m7_pitch 10.8
set m7_offset 2.0
set macro_m5_pitch 2.7
set m6_m7_cut_pitch {0.34 0.08}

# Scan
set scan_flop SDFHx1_ASAP7_75t_R
set scan_swap_masters {DFFHQNx1_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*}
set scan_exclude {*u_clock_switch* *u_rst_sync* *u_rst_hold*}
set scan_core_chains 7
set scan_host_chain 7
set scan_first_stage *stage1_q*
set core_clock_root u_clock_switch?u_or
set host_clock_root u_host_clock_mux?u_ao

# Spare cells: one cluster at each point of a grid over the core, where rows stand. The
# AO22 with an inverter on its select is the multiplexer, since the kit has none.
set spare_columns 12
set spare_rows 10
set spare_cells {
    flop  DFFHQNx1_ASAP7_75t_R 2
    tielo TIELOx1_ASAP7_75t_R  1
    tiehi TIEHIx1_ASAP7_75t_R  1
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    nand3 NAND3x1_ASAP7_75t_R  1
    nor3  NOR3x1_ASAP7_75t_R   1
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    mux   AO22x1_ASAP7_75t_R   1
    inv   INVx2_ASAP7_75t_R    2
}
set spare_row_width 2.7

# Placement
set place_density 0.62
set place_seed 1
set detail_max_displacement 40

# Clock trees
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_leaf_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 40
set clock_cluster_diameter 30
set clock_max_skew 50
set clock_switch u_clock_switch?*
set host_clock_mux u_host_clock_mux?*
set trunk_head_buffer BUFx12f_ASAP7_75t_SL
set trunk_tail_buffer BUFx6f_ASAP7_75t_SL
set trunk_pin_offset 3.0
# The kit's width table on M6 and M7 has no 0.064 um, and the router writes a rule of twice the
# width at the default width. The trunks take the table's next width, 0.160 um, with twice the
# 0.072 um that the kit asks beside wide metal. Every layer is named, or the rule is guessed.
set trunk_width {M1:M5 *1 M6:M7 0.160 M8:Pad *1}
set trunk_spacing {M1:M5 *1 M6:M7 0.144 M8:Pad *1}
set sram_clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set sram_buffer_offset 4.0
set sram_clock_lead 20
set sram_clock_reach 65
set sram_clock_window 100
set sram_clock_slew 45
set hold_margin 5
# Repair once gave a CORDIC sign net one buffer with 46 loads (113 ps slew), so repair keeps
# fanout to this limit. The tree builder is left out of it, as it would cap the clusters too.
set max_fanout 40
# Global-route parasitics read setup about 15 ps worse than sign-off's extraction. At a margin of
# 20 ps the repair there stopped 10 ps short of the margin it reached a release earlier, so it
# aims 35 ps over the clock.
set setup_margin 35

# Routing
set route_slack_floor -20
set fill_cells {}
foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}

# Layout settings that break the floorplan rules: the channel and halo of the first review, and a grid up to M9
set statistics_channel 25.0
set macro_halo 1.0
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set signal_layers M2-M9

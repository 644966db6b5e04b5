# Subchannel scheduler layout settings, by stage

# Floorplan
set core_margin      1.08
set macro_master     sram_2p_128x64
set macro_halo       2.0
# Macro origins sit on a 2.16 um step in y, the least common multiple of the 0.27 um rows and
# the 0.048 um M4 tracks, so that every macro pin lands on a track.
set macro_step_y     2.16
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set signal_layers    M2-M6
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# Power grid
set rail_width       0.018
set rail_pitch       0.54
set strap_pitch      5.4
set m5_strap_width   0.12
# M5 straps stand twice as dense as the M6 straps, so that no cell sits more than 2.7 um of rail
# from a strap. At the M6 pitch the cells beside the macros' halos dropped 0.73% on VDD.
set m5_strap_pitch   2.7
set m5_strap_spacing 0.072
set m5_strap_offset  0.300
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_offset  0.513
# Straps over a macro start 1 um inside it, clear of the pin edge in either orientation.
set macro_strap_offset 1.0

# Scan
set scan_chains      16
set scan_passes      5
set lockup_master    DLLx1_ASAP7_75t_L

# Placement
set place_density    0.72
# As in synthesis: no cells of the smallest drive strengths, and no flip-flop without a scan twin
set layout_dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL*}

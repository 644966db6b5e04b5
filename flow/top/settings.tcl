# Bannerstone-SCH top layout settings, by stage

# Floorplan
set partition_master  subchannel_scheduler
set tracker_master    sram_1p_256x64
set core_margin       1.08
set west_strip        2.0
set channel_width     3.0
set east_margin       0.0
set north_strip       39.0
set south_strip       6.0
# Rows are cut and cells kept out this far around the blocks. A partition's pins sit on its edges,
# and 1 um is room enough to reach them.
set partition_halo    1.0
set tracker_halo      2.0
# The top's M5 straps stop this far from a tracker macro. At the rows' halo of 2 um they ended
# short of the VSS rail on top of the last row under each macro, which then had no via to M5 and
# fed its cells from 20 um away (2.96% of VSS drop at sign-off, against 1.8%).
set tracker_grid_halo 1.0
# Macro origins sit on a 0.192 um grid, the least common multiple of the M4 to M7 track pitches,
# so that the pins and supply straps of every block land on the top's tracks.
set macro_grid        0.192
set site_width        0.054
set row_height        0.27
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set signal_layers     M2-M7
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
# Row pieces narrower than this are dropped, so the channels between partitions hold no rows.
set row_min_width     2.0

# Power grid
set rail_width        0.018
set strap_pitch       5.4
set m5_strap_width    0.12
set m5_strap_spacing  0.072
set m5_strap_offset   0.300
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_offset   0.513
set m7_strap_width    0.544
set m7_strap_spacing  0.416
set m7_strap_pitch    10.8
set m7_strap_offset   2.0
set m8_strap_width    2.0
set m8_strap_spacing  1.0
set m8_strap_pitch    6.0
# M9 straps are 2 um wide, the widest that the rule deck allows on M9 (M9.W.5), in pairs every
# 6 um, which gives each rail as much M9 width a bump pitch as five-micron pairs every 16 um did.
set m9_strap_width    2.0
set m9_strap_spacing  1.0
set m9_strap_pitch    6.0
set bump_pitch        48.0
set bump_pad          16.0
# The tracker's M5 obstruction leaves eight supply channels, 0.72 um wide, at x = 2.34 um + 5.4 um * k
# from its origin, and each pair of M5 straps must fall inside one.
set tracker_strap_offset 2.544
# Supply at SS, for the early drop estimate of the placement
set supply_voltage    0.63
# Via cut pitches above M6 that the rule deck accepts
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# Scan
# Chains 0 to 15 run on clk through the four partitions and back west through the top, chain 16
# runs on pclk through the top alone.
set scan_chains       16
set scan_pclk_chain   16
set lockup_master     DLLx1_ASAP7_75t_L

# Placement
# The strips are packed tight, because the flat utilization counts them against the partitions.
set place_density     0.72
# Half the side of the box beside the rst_n pin that holds the handshake reset synchronizer
set handshake_sync_reach 5.0
# Reach of the box beside the scan_out pins that holds the chains' lockup latches
set lockup_reach      6.0
set layout_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL*}
# Early drop estimate: the plan's 50 mW for each partition with its macros, and 3 mW for each
# tracker macro. M8 and M9 take the extraction rules' resistance, which the platform leaves out.
set partition_power   0.050
set tracker_power     0.003
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Clock tree and repair
# Hold is repaired to 4 ps rather than the partition's 10. The margin there covers paths inside a
# block that flat timing reads worse, and the top has none of those. Every stage from the tree on
# repairs again on better parasitics, the last one on extracted wires. At 10 ps the tree stage added
# 9,500 hold cells, most of them on scan shift paths that met hold by a few picoseconds.
set hold_margin       4

# Routing
# The global route keeps a quarter of every track free, as the platform's own flow does. At full
# capacity it reported no overflow at a 34 um north strip, while the router left 28,000 violations
# in the middle of the strip after 16 passes, falling too slowly to close.
set routing_adjustment 0.25

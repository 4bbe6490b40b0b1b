# Flow settings for dmvd

set design dmvd
set kit $::env(FLOW_HOME)/platforms/asap7

# Cell libraries
set vt_tags {L R SL}
set lib_groups {AO_%sVT_%s_nldm_211120 INVBUF_%sVT_%s_nldm_220122 OA_%sVT_%s_nldm_211120
  SEQ_%sVT_%s_nldm_220123 SIMPLE_%sVT_%s_nldm_211120}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $kit/lef/$master.lef
}

# Synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN and be swapped to SDFH later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# Floorplan
set site asap7sc7p5t
set utilization 0.53
set aspect 1.5
# Die height fixed at RTL freeze, when the cells of that netlist and the macros filled 53% of the core
set die_height 167.94
set core_margin 2.16
set macro_halo 1.08
set bank_channel 6.0
set bank_row_gap 0.576
set cand_channel 20.0
set cand_offset 4.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_keepout 3.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_limit 30

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_layer M1
set rail_width 0.018
set strap_width 0.608
set strap_pitch 10.8
set strap_offset 5.4
set m8_strap_width 0.288
set m8_strap_offset 5.4
# Long M9 edges must be 1 um apart, and pdngen drops a strap that comes closer to one of the other net
set strap_gap 1.08
set cut_pitch 0.114

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Placement
set place_density 0.60
set quick_overflow 0.20

# PLATFORM
set design_top osu_xc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set stdcell_lef {}
foreach tag {L R SL} {
  lappend stdcell_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Slow corner (SS, 0.63 V, 100 C) for synthesis and placement
set stdcell_liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend stdcell_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}

# The macros have a typical view only.
set macro_cells {fakeram_256x128 fakeregfile_32x46 fakeram7_256x32 fakeregfile_64x64}
set macro_lef [lmap cell $macro_cells {string cat $platform_dir/lef/$cell.lef}]
set macro_liberty [lmap cell $macro_cells {string cat $platform_dir/lib/NLDM/$cell.lib}]

# DFFHQx4 has no scan twin, so every register maps to DFFHQNx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Inputs bounded by set_max_delay instead of an input delay
set asynchronous_inputs {core_rst_n rx_rst_n*}

# SYNTHESIS
set synth_target_ps 1000
set synth_flop_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_driver_cell BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}

# FLOORPLAN
# Site 0.054 um, row 0.27 um. The core origin at 2.16 um is on both the row
# grid and the M4 track grid, so macros against the south edge keep their
# pins on track.
set site_width 0.054
set row_height 0.27
set core_rows 693
set core_sites 5816
set core_margin 2.16

# Bank array: three pairs of MY bank, channel and R0 bank in each row
set bank_array_x 65.0
set bank_channel 20.0

# Lane FIFOs, stacked north and south in each lane's quarter, pins to the east
set fifo_x 10.0
set fifo_gap 3.0
set label_table_x 52.6

# East band column: calendar, descriptors, next pointers from north to south
set east_macro_x 248.0
set east_macro_gap 4.0

set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_side_layers {M4 M6}
set pin_south_layers {M5 M7}

# POWER GRID
set rail_width 0.018
# Run route-1's grid (M5 every 10.8 um, M8 and M9 every 21.6 um) dropped
# 5.2% of VDD with the specification's macro power, most of it in M8 and M9
# and at the bumps, the rest between the rails and the M5 straps around the
# clock buffers. M5 is now twice as dense and M8 and M9 three times
# (runs/power_grid_2.rst). M8 and M9 straps stay at 1.6 um, below the
# layers' maximum width of 2.0 um.
# The M5 offset is chosen in the floorplan, clear of the macro pin edges.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
set m7_strap {width 0.544 spacing 0.48 pitch 21.6 offset 2.0}
set m8_strap {width 1.6 spacing 2.0 pitch 7.2 offset 4.0}
set m9_strap {width 1.6 spacing 2.0 pitch 7.2 offset 4.0}
# V6 and V8 arrays at the default pitch break the cut spacing rules.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ROUTING
# Layer resistance (kilohm per um) and capacitance (fF per um), fitted by
# least squares to OpenRCX's extraction of run route-3's 16,475 routed signal
# nets and printed by scripts/fit_layer_rc.py (runs/estimate_calibration.rst).
# The platform's values put M7 39% and M4 to M6 11 to 15% below the
# extracted capacitance, and M2 and M3 above it.
set layer_rc {
  M2 {0.0297 0.165}
  M3 {0.0313 0.159}
  M4 {0.0180 0.210}
  M5 {0.0190 0.198}
  M6 {0.0119 0.198}
  M7 {0.0125 0.204}
}
# Placement-stage wires take the mean of the layers that most signal wire uses
set signal_estimate_layers {M3 M4 M5 M6}
set signal_layers {M2 M7}
# The clock tree above its leaves is routed on M5 to M7 (the global router
# gives a clock net that drives registers the signal layers). Where the
# layers of its range are full, the router puts a clock net on lower layers
# without counting overflow. With M4 to M7 the core tree's root net ran
# 29.6 um on M2 and 35.3 um on M3 in the central channel, whose M4 the
# signals fill to 91% of its tracks, and every core register came 10 to
# 18 ps later (run record "Clock layers in the central channel").
set clock_layers {M5 M7}
set power_layers {M8 M9}

# PLACEMENT
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_L
set slew_margin 10
set cap_margin 10
set setup_margin 0
set max_utilization 70
# Fanout limit of the flow's own repair (the constraints carry none). In run
# route-4 the write-data select nets of the banks kept one BUFx10 for 101 to
# 114 AO22 loads in a column 35 um tall. The global-route estimate gave their
# loads 120 ps of slew; their detailed routes on M2 and M3 (308 V2 cuts on
# one net) gave 405 to 422 ps against 320 and added 60 to 110 ps to the
# worst setup paths. They held 300 of the 331 slew misses. At 24, repair at
# placement buffered 960 nets (1,986 buffers) and repair_timing met the
# placement estimate again.
set signal_max_fanout 24

# CLOCK TREE
# Fast corner (FF, 0.77 V, 0 C) for hold, from the clock tree on
set fast_stdcell_liberty [lmap file $stdcell_liberty {string map {_SS_ _FF_} $file}]
# Typical corner (TT, 0.7 V, 25 C) for the electrical checks of the ECO stage
set typical_stdcell_liberty [lmap file $stdcell_liberty {string map {_SS_ _TT_} $file}]
set corner_liberty [dict create ss $stdcell_liberty tt $typical_stdcell_liberty ff $fast_stdcell_liberty]

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
# Share of the way from the mux to the core centre where the trunk buffer stands
set clock_trunk_fraction 0.5
# Buffers every 60 um along the tree's branches. The default spacing in run
# route-1 put two buffers on each level-1 branch of the core tree; at 60 um
# the latest register came 20 ps earlier at SS (317 against 337 ps, with
# the same trunk), and 50 and 80 um gave 331 and 332 ps.
set clock_tree_options {-distance_between_buffers 60}
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_gate_cell ICGx4_ASAP7_75t_SL
# A register farther than this from its leaf buffer moves to a nearer leaf
# of its tree (um)
set clock_sink_reach 30
# A macro's clock buffer stands this far outside the macro edge that holds
# its clock pin (um), clear of the 2 um keep-out. Halfway between its parent
# driver and the pin, as up to run close-2, it left bank 2's pin 42 um of
# output wire and 63.2 ps of slew at TT, routed and extracted, where the
# placement estimate read 44.1 ps (run record "Macro clock pins: slew at
# the bank macros").
set clock_macro_buffer_gap 3.0
# Weight of the distance from a leaf parent's driver to a macro's clock
# buffer against the clock arrival at that driver, when the buffer chooses
# its parent net (ps per um). The parent drives the whole wire since the
# buffer stands at the pin. At 0.5 bank 5's buffer took a parent 57 um away
# that it shared with bank 4, and its pin came 8 ps later in the placement
# estimate.
set clock_macro_wire_ps_per_um 1.0
set hold_margin 5

# ROUTING STAGES
# Each layer keeps this share of its tracks out of global routing, for the
# detailed router's pin access and vias. Only M6 runs east-west over the
# banks, and at 0.25 it overflowed over banks 1, 2, 7 and 8, where the read
# data of the western channel crosses, so M7 keeps less back and M6 none.
# M6 has no pins over the banks. At 0.05 run close-11 left 128 overflows on
# M6 over the banks (GRT-0704), and the write-data nets that cross the banks
# east-west to the far channels went around them and missed setup by up to
# 218 ps before repair.
set routing_adjustment {M2-M5 0.25 M6 0.0 M7 0.05}
set congestion_iterations 20
# Setup margin of the repair on global routes. On route-3 the 30 worst
# endpoints lost 33.6 ps on average between the calibrated global-route
# estimate and extraction, on the long crossbar nets, whose detailed routes
# are longer and carry more vias than their global routes.
set route_setup_margin 35
set router_iterations 64
# Keep-out strip on M5 in front of every macro pin edge, closed to signal
# routing while the detailed router runs. The macro pins are M4 stubs that
# end at the macro edge, and M4's end-of-line keep-out reaches 0.048 um
# beyond each end. In run close-3 a net that crossed lane 0's upper FIFO on
# M6 came down through M5 at 0.06 um from the pin edge, and its M4 landing
# (0.023 um either side of the via) lay in the keep-out of two pin ends:
# the detailed route left 2 such markers after 64 iterations and the ECO
# route 8 (runs/close_3.rst). A strip of two M5 pitches keeps every landing
# clear of the pin ends, and the pins keep their M4 escapes.
set pin_keepout_layer M5
set pin_keepout_width 0.096
# Slew margin of the repair on global routes (percent of the limit). In run
# close-1 all 72 slew misses at SS sat on 11 nets of 129 to 217 um (select
# nets of the bank write-data muxes and their buffers), whose extracted slew
# was up to 1.49 times the global-route estimate (233.8 ps estimated, 349.2
# extracted), while over all 5,261 pins above 200 ps the median ratio was
# 1.00 and the 90th percentile 1.14 (runs/slew_route.rst). At 30% the repair
# aims at 224 ps. A wire-length limit for the same repair
# (repair_design -max_wire_length 120) had not finished its first pass
# after 17 minutes and was dropped.
set route_slew_margin 30
# Nets with a load farther than long_net_reach (um) from the driver whose
# global-route slew estimate exceeds long_net_slew (ps) get a repeater
# before repair (flow/repeaters.tcl). The estimate read 1.52 times too low
# on run close-2's only net over the limit (212 ps estimated, 322.8 ps
# extracted), so 200 ps keeps such a net under 320 ps once extracted.
set long_net_reach 100
set long_net_slew 200
set long_net_buffer BUFx6f_ASAP7_75t_L
# Share of the limit (percent) that a driver sized in the ECO stage leaves
# at every load of its extracted net, for the change of the net's route
set eco_slew_margin 5
# Delay cell that the ECO stage puts before a data pin that hold repair
# leaves short (the kit's HB delay cells are on the dont-use list)
set eco_hold_buffer BUFx2_ASAP7_75t_R
# Each threshold voltage needs fill of its own implant.
set fill_cells [concat {*}[lmap tag {L R SL} {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
set stdcell_gds [lmap tag {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds}]

# pds_slice flow settings, read by every stage

set design pds_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 8

# Libraries
# LVT is the main flavor. RVT is allowed, and SLVT only where timing needs it.
set flavors {LVT RVT SLVT}
set flavor_tags {LVT L RVT R SLVT SL}
set macro_masters {fakeram_256x128 fakeram7_256x32}

proc flavor_libs {corner} {
  global platform flavors
  set dir $platform/lib/NLDM
  set libs {}
  foreach flavor $flavors {
    lappend libs \
      $dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The SRAM models have a typical view only, so every corner reads it.
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
set slow_libs [concat [flavor_libs SS] $macro_libs]
set fast_libs [concat [flavor_libs FF] $macro_libs]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {flavor tag} $flavor_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# Synthesis
# Flops map to DFFHQN only, because each has a scan twin (SDFH). The
# platform's x1p and xp cells stay out to ease routing.
set synth_period_ps 943
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set aspect 2.2
set die_width_step 0.256
# widest die: the outline of RTL freeze
set die_width_steps 1221
set target_utilization 0.50
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin_x 1.080
set core_margin_y 1.620
set stripe_band_height 20.0
set macro_halo {2.0 2.0}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Logic that sizes the channels between the macro columns, by instance path.
# Ingest sits in the north band and egress in the south band.
set channel_groups {
  gather {u_gather u_bin_dir g_store[0].u_bin_port g_store[1].u_bin_port}
  lane1 {u_lane1 g_lane[1].u_lane}
  lane0 {u_lane0 g_lane[0].u_lane}
  hazard {u_hazard u_update u_recip g_store[0].u_dose_port g_store[1].u_dose_port}
  lane2 {u_lane2 g_lane[2].u_lane}
}
set east_strip 20.0

# Routing
# Chip routes over the slices use every fourth M7 track.
set signal_layers {M1 M7}
set clock_layers {M4 M7}
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserved_every 4

# Power grid
# Sizes follow from the IR budget in the specification.
set m8_width 0.192
set m8_trim 0.5
# clearance of an M8 strap from the other net's stack pads: the spacing of
# 0.04 um and a margin of 0.01 um
set m8_stack_clearance 0.05
# shortest M8 strap piece kept between two cuts
set m8_shortest 0.4
# Stack pads of one net in a row nearer than M8.S.3 allows (46 nm between
# two short ends) are joined into one shape
set m8_pad_join 0.046
set m9_pitch 5.12
set m9_finger_width 0.096
set m9_wide_width 0.8
set m9_wide_shift 1.408
# M6 enclosure of the stacks' M5-M6 and M6-M7 cuts along M6 (none across
# it): the kit's default M5-M6 via, and an M6-M7 pad long enough that the
# pair meets the M6 minimum area
set m6_pad_enclosure_m56 0.011
set m6_pad_enclosure_m67 0.019
set m89_via VIA89
set m89_cut_pitch 0.114
set bump_pitch 50.0
set ir_supply_volts 0.7
set ir_macro_watts 0.004
set bump_pad 16.0

# Scan
set core_chains 8
set stripe_chains 2
# The reset synchronizer's two stages stay off the chains. The patterns
# match a register's name in its unit (flow/lib/register_names.tcl): the
# second stage drives port_rst_n and is named after it in the netlist.
set scan_keep_off {u_reset.sync_q*}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_leaf_loads 32
set scan_branch_loads 16

# Placement
# Repair at placement uses LVT alone, so that VT swaps are left to timing
# repair.
set padding_pin_count 5
set padding_sites 1
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set place_timing_driven [expr {[info exists ::env(FLOW_PLACE_TIMING)] ? $::env(FLOW_PLACE_TIMING) : 1}]
set place_reweight_overflow {30}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}

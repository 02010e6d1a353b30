# PATHS
set design_name ssbm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ssbm"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Runs are pinned to one thread count so that placements repeat exactly.
set threads 8

# LIBRARIES
set vt_flavors {L R SL}
set macro_masters {fakeregfile_64x64 fakeram_256x128 fakeram7_256x256 fakeram_256x64}

proc corner_libs {corner} {
  global lib_dir vt_flavors macro_masters
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $lef_dir/$macro.lef
}

# SYNTHESIS
set clock_period_ps 1000
# DFFHQx4 and the negative-edge flops have no scan twin, and latches are not expected.
# Of the fractional-drive cells, those of half drive and more (xp5, xp67, xp75: XOR2xp5, MAJIxp5,
# NAND2xp5, INVxp67, ...) are mapped and sized like the rest; they are the library's smallest XOR,
# XNOR and majority gates. Those of a third of a drive and less (xp33, xp25, xp2) stay barred for
# their drive and pin access, and the HB delay cells are freed only for hold repair.
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* HB*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set slvt_share_max 0.32

# FLOORPLAN
set site asap7sc7p5t
# The outline is frozen from the RTL freeze (b1d4914) on: the die that 53% starting utilization at
# an aspect ratio of 1.2 gave then (66,917 um2). Chip integration plans with it and with the pin
# positions, so it no longer follows the netlist; the floorplan reports the utilization that results.
set die_size {237.168 282.150}
set target_utilization 0.53
set core_margin 5.67
set macro_halo 2.0
set pin_channel 15.0
set min_cell_channel 10.0
set rank_band 12.0
set wu_span 34.0

# POWER GRID
set rail_layers {M1 M2}
set strap_layers {M8 M9}
set strap_width 1.6
set strap_pitch 12.0

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
set chain_count 16
set sync_first_pattern *.stage1_q*
set lockup_cell DLLx1_ASAP7_75t_L

# PLACEMENT
set place_density 0.62
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ============================================================================
# setup.tcl : libraries, paths and stage procedures for the layout flow
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set sram_masters {fakeregfile_128x64 fakeram7_256x32}
set vt_tags      {R L SL}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  lappend lef_files $lef_dir/$macro.lef
}

# Slow corner only: SS, 0.63 V, 100 C. The SRAMs have a typical view alone.
set lib_files {}
foreach vt {RVT LVT SLVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $sram_masters {
  lappend lib_files $lib_dir/$macro.lib
}

proc read_libraries {} {
  foreach file $::lib_files {
    read_liberty $file
  }
}

proc read_physical_views {} {
  foreach file $::lef_files {
    read_lef $file
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage/mca.odb
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db  $dir/mca.odb
  write_def $dir/mca.def
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
}

# Cells barred from repairs: the kit's weakest sizes, flops without a scan
# twin, and the clock gates, which only the wrapper instantiates.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
}

proc stage_time {stage start} {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "STAGE %-10s %6d s" $stage $seconds]
  set file [open [stage_dir $stage]/runtime.txt w]
  puts $file "$stage $seconds"
  close $file
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7. Clock nets above the leaves start on M4.
proc routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

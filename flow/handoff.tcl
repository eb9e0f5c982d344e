# ============================================================================
# handoff.tcl : timing model and parasitics of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start  [clock seconds]
set corner $::env(HANDOFF_CORNER)
set stage  $::env(HANDOFF_STAGE)
set dir    [stage_dir handoff]

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
# With several corners loaded, the model of the fast one took the slow
# corner's clock-to-output, which hides hold misses at the top. Each corner
# gets a session of its own. The SRAMs have a typical view alone.
if {$corner ni {SS TT FF}} {
  error "HANDOFF_CORNER is $corner, not one of SS TT FF"
}
foreach file $lib_files {
  set file [string map [list _SS_ _${corner}_] $file]
  if {![file exists $file]} {
    error "no $corner library $file"
  }
  read_liberty $file
}
read_db $build_dir/$stage/mca.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one rule set, so every corner gets the same RC and only the
# cells differ.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/mca_$corner.spef
read_spef $dir/mca_$corner.spef

# ============================================================================
# Constraints
# ============================================================================
# The func mode is read from a run-time copy of the constraints without
# set_driving_cell, because the model would count the input driver into
# every arc, the clock's too. The top brings its own drivers.
set sdc_dir $dir/run/constraints_$corner
file mkdir $sdc_dir
set dropped 0
foreach file [glob [file dirname [info script]]/../constraints/*.sdc] {
  set source [open $file r]
  set copy   [open $sdc_dir/[file tail $file] w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
}
if {$dropped == 0} {
  error "no set_driving_cell line found in the constraints"
}

# Port budgets count from the registers' mean clock arrival after the tree
set ::clock_tree_built 1
read_sdc $sdc_dir/mca_func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Timing model
# ============================================================================
write_timing_model -library_name mca_$corner -cell_name mca $dir/mca_$corner.lib

puts [format "STAGE %-10s %6d s" handoff_$corner [expr {[clock seconds] - $start}]]

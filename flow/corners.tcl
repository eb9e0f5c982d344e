# ============================================================================
# corners.tcl : slow and fast timing corners after placement
# ============================================================================

# The stages from the clock tree on repair and report at SS and FF together.
# The SRAMs have a typical view alone, which serves both corners.
set corners {slow fast}
define_corners {*}$corners

proc read_corner_libraries {} {
  foreach corner $::corners tag {SS FF} {
    foreach file $::lib_files {
      read_liberty -corner $corner [string map [list _SS_ _${tag}_] $file]
    }
  }
}

proc load_corner_stage {stage} {
  read_corner_libraries
  read_db $::build_dir/$stage/mca.odb
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
# One line a corner in ps, appended to the stage's summary and echoed to the
# log under the tag SLACK.
proc report_corner_slack {file label} {
  set channel [open $file a]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set line [format "SLACK %-8s %-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    puts $line
    puts $channel $line
  }
  close $channel
}

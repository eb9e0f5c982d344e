# ============================================================================
# finish.tcl : filler cells, final database and netlist
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]
set dir [stage_dir final]
load_stage eco

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers only, in each flavour so that every implant finds its own.
# Decaps carry M1 shapes of their own, and placed after routing they can
# break spacing to the wires beside them.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unplaced 0
set unconnected 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unplaced > 0 || $unconnected > 0} {
  error "$unplaced cells unplaced, $unconnected supply pins unconnected"
}

# ============================================================================
# Outputs
# ============================================================================
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $dir/mca.v

set channel [open $dir/summary.rpt w]
puts $channel [format "%-24s %d" "instances" [llength [$block getInsts]]]
close $channel
report_design_area >> $dir/summary.rpt

stage_time final $start

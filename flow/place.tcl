# ============================================================================
# place.tcl : timing-driven placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]
set dir [stage_dir place]
load_stage scan
read_constraints
bar_cells
routing_settings

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Start from the scan stage's placement, which ordered the chains.
global_placement -timing_driven -skip_initial_place -density 0.60

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# repair_design also builds the scan_en buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/hold_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $dir/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_en_fanout [expr {[llength [$scan_en_net getITerms]]}]

set summary $dir/summary.rpt
file delete $summary
report_worst_slack -max -digits 1 >> $summary
report_tns         -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_design_area                >> $summary

set routable [check_routability -allow_congestion -report_file $dir/congestion.rpt]
set channel [open $summary a]
puts $channel [format "%-24s %s" "scan_en fanout" $scan_en_fanout]
puts $channel [format "%-24s %s" "routable"       $routable]
close $channel

save_stage place
stage_time place $start

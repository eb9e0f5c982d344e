# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set dir [stage_dir route]
file delete $dir/summary.rpt
load_corner_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells
routing_settings

# The horizontal layers carry the strip buses and the request pins, and at
# the placement's 0.25 they overflowed in the south strip and in the gaps
# between SRAM columns, which only M6 crosses, while the vertical layers
# had room. At 0.05 a few edges stayed one track short, so the horizontal
# layers get all of their tracks.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

# The congestion report also lists edges that are just full, so only those
# whose usage passes their capacity are counted.
proc overflow_count {file} {
  set count 0
  # The router writes the report only when some edge is full, and it would
  # have stopped on an overflow of its own count, so no file means none.
  if {![file exists $file]} {
    return 0
  }
  set report [open $file r]
  while {[gets $report line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
      incr count
    }
  }
  close $report
  return $count
}

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $dir/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corner_slack $dir/summary.rpt global
set first_overflow [overflow_count $dir/congestion.rpt]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Setup repair also resizes cells on paths that meet, for area, so the
# worst paths end near the slack that it aims for. At 5 ps the ack inputs
# kept 1.1 ps after detailed routing (run r10). The aim is the 15 ps wanted
# at sign-off plus 5 ps for the step from global routes to extraction,
# which moved the worst slack by 3.3 ps on run r10.
set setup_aim 20
repair_timing -setup -setup_margin $setup_aim

# Hold gets more margin here than after the tree: extraction after routing
# read up to 15 ps less than the global routes on the same paths, and
# sign-off found an ack input 2.5 ps short at FF with a margin of 10 (run r05).
repair_timing -hold -hold_margin 20

# Hold buffers go in after the setup repair and left the worst setup slack
# at -2.2 ps on global routes (run r10). The full adders of the ack parity sums
# have fast and slow arcs through the same pins, so the padding for the
# fast arcs lies on the slow paths too. Setup is repaired once more around
# the padding, and the hold buffers stay.
repair_timing -setup -setup_margin $setup_aim -skip_buffer_removal
detailed_placement

# A full route again: the incremental one left single edges over capacity
# around the repairs that a full route spreads out.
global_route -congestion_report_file $dir/congestion_repair.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corner_slack $dir/summary.rpt repaired
check_placement -verbose
write_db $dir/global.odb
set global_seconds [expr {[clock seconds] - $start}]

# The router stops on overflow by its own count per layer, since no route
# is given -allow_congestion. Its report also flags gcell edges whose layers
# together run over, which are counted here and kept in the summary.
set overflow [overflow_count $dir/congestion_repair.rpt]
set channel [open $dir/summary.rpt a]
puts $channel [format "%-24s %d edges, %d after repair" "edges over capacity" $first_overflow $overflow]
close $channel
puts "ROUTE edges over capacity $first_overflow, after repair $overflow"

# ============================================================================
# Detailed route
# ============================================================================
# The kit carries no antenna rules, so no diodes are planned here.
set detail_start [clock seconds]
detailed_route -output_drc $dir/drc.rpt -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]

# The router lists each violation left with a line of its type.
set violations 0
set report [open $dir/drc.rpt r]
while {[gets $report line] >= 0} {
  if {[string match -nocase "*violation type*" $line]} {
    incr violations
  }
}
close $report
set channel [open $dir/summary.rpt a]
puts $channel [format "%-24s %s" "router violations" $violations]
puts $channel [format "%-24s %d s" "global route and repair" $global_seconds]
puts $channel [format "%-24s %d s" "detailed route" $detail_seconds]
close $channel
puts "ROUTE violations $violations"

# Extraction drops the router's patches, so the database is saved first.
save_stage route

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/mca.spef
read_spef $dir/mca.spef
report_corner_slack $dir/summary.rpt detailed

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_design_area >> $dir/summary.rpt

stage_time route $start

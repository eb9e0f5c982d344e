# ============================================================================
# eco.tcl : hold repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set dir [stage_dir eco]
file delete $dir/summary.rpt
load_corner_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells
routing_settings
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $dir/routed.spef
}
report_corner_slack $dir/summary.rpt routed

# ============================================================================
# Hold repair
# ============================================================================
# Sign-off read one ack input 4.2 ps worse at FF than the flow's extraction
# (run r07), so every end within 10 ps of missing hold gets a delay buffer.
# The buffer goes on the input along the hold path that has the most setup
# slack, since the end itself can lie on a long path from another input.
# Repair by the resizer left that end as it was and added 855 buffers
# elsewhere. The routed cells stay where they are and only the new ones are
# placed.
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_R

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  foreach path_end $ends {
    set target ""
    set target_slack 0
    foreach point [lrange [$path_end points] 1 end] {
      set pin [$point pin]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
        continue
      }
      if {$target eq "" || [get_property $pin slack_max] > $target_slack} {
        set target $pin
        set target_slack [get_property $pin slack_max]
      }
    }
    if {$target eq ""} {
      error "no pin to pad on the hold path to [get_full_name [$path_end pin]]"
    }
    puts [format "ECO round %d: %s hold slack %.1f ps, buffer at %s (setup slack %.1f ps)" $round \
      [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] [get_full_name $target] $target_slack]
    insert_buffer -buffer_cell $hold_buffer -load_pins $target \
      -buffer_name eco_hold -net_name eco_hold_net
    incr padded
  }
}
set left [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]]
detailed_placement

# Cells that are new or have a new master change their pins, so their nets
# lose their wires and are routed again.
set changed_nets [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set channel [open $dir/summary.rpt a]
puts $channel [format "%-24s %d buffers, %d ends left within %d ps; %d added, %d resized, %d nets rerouted" "hold repair" $padded $left $hold_margin $added $resized [dict size $changed_nets]]
close $channel
puts "ECO cells added $added, resized $resized, nets rerouted [dict size $changed_nets]"

# ============================================================================
# Detailed route
# ============================================================================
set detail_start [clock seconds]
detailed_route -output_drc $dir/drc.rpt -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]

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
puts $channel [format "%-24s %d s" "detailed route" $detail_seconds]
close $channel
puts "ROUTE violations $violations"

save_stage eco

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/mca.spef
foreach corner $corners {
  read_spef -corner $corner $dir/mca.spef
}
report_corner_slack $dir/summary.rpt detailed

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_design_area >> $dir/summary.rpt

stage_time eco $start

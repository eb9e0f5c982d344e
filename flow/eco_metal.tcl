# ============================================================================
# eco_metal.tcl : metal-only revision on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ============================================================================
# Wiring by name
# ============================================================================
# Each net's wiring as a sorted list of its shapes: a segment or patch by
# layer and box, a via by name and place.
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# A net's wire as path data by name, which the encoder takes back in
# another session
proc decode_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend ops [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend ops [list TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 { lappend ops [list RECT {*}[$decoder getRect]] }
      9 { lappend ops [list ITERM [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      10 { lappend ops [list BTERM [[$decoder getBTerm] getName]] }
      11 {
        set rule [$decoder getRule]
        lappend ops [list RULE [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      12 { break }
      default { error "wire of [$net getName]: opcode $op not handled" }
    }
  }
  return $ops
}

proc encode_wire {net ops} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $ops]} {
    return
  }
  set tech [[ord::get_db] getTech]
  set block [$net getBlock]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set next [lindex $ops [expr {$index + 1}]]
    set rule ""
    if {[lindex $next 0] eq "RULE"} {
      lassign $next - ndr_name layer_name
      set ndr [$block findNonDefaultRule $ndr_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $ndr_name]
      }
      set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
      incr index
    }
    switch -- [lindex $op 0] {
      PATH {
        lassign $op - layer type
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          $encoder newPath [$tech findLayer $layer] $type $rule
        }
      }
      JUNCTION {
        lassign $op - junction type
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $junction] $type
        } else {
          $encoder newPath [dict get $ids $junction] $type $rule
        }
      }
      SHORT {
        lassign $op - junction layer type
        if {$rule eq ""} {
          $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
        } else {
          $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type $rule
        }
      }
      VWIRE {
        lassign $op - junction layer type
        if {$rule eq ""} {
          $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
        } else {
          $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type $rule
        }
      }
      POINT {
        lassign $op - id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $op - id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      VIA {
        lassign $op - id name
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      TECH_VIA {
        lassign $op - id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      RECT {
        $encoder addRect {*}[lrange $op 1 4]
      }
      ITERM {
        lassign $op - inst_name pin
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
    }
  }
  $encoder end
}

# ============================================================================
# Held routing
# ============================================================================
# Run by the stage as a scratch session on the edited DEF, when the direct
# route changed untouched nets. Every untouched net becomes special, its
# shapes special wires that the routers leave alone, and the touched nets
# are routed around them. Their wiring, and the start wiring of the nets to
# be put back, go back to the stage as path data.
if {[info exists ::env(ECO_HOLD_DIR)]} {
  set hold_dir $::env(ECO_HOLD_DIR)
  read_physical_views
  read_def $hold_dir/edited.def
  routing_settings
  set_global_routing_layer_adjustment M2 0.0
  set_global_routing_layer_adjustment M4 0.0
  set_global_routing_layer_adjustment M6 0.0
  set block [ord::get_db_block]

  proc read_names {file} {
    set channel [open $file r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
  }
  set touched [dict create]
  foreach name [read_names $hold_dir/touched.txt] {
    dict set touched $name 1
  }
  set output [open $hold_dir/wiring.tcl w]
  foreach name [read_names $hold_dir/restore.txt] {
    puts $output [list dict set held_wiring $name [decode_wire [$block findNet $name]]]
  }

  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $touched [$net getName]]} {
      odb::dbWire_destroy $wire
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "hold: $held nets held as special wires, [dict size $touched] nets to route"

  global_route -congestion_report_file $hold_dir/congestion.rpt
  detailed_route -output_drc $hold_dir/drc.rpt -verbose 1

  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      puts $output [list dict set held_wiring $name [decode_wire $net]]
    }
  }
  close $output
  exit
}

# ============================================================================
# Start
# ============================================================================
set start [clock seconds]
set dir       [stage_dir route]
set final_dir [stage_dir final]
file delete $dir/summary.rpt

read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
routing_settings
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

set block [ord::get_db_block]

# Every instance, fillers and taps included, by name: master, place,
# orientation and placement status.
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

proc wiring_snapshot {} {
  set snapshot [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_shapes $net]
    }
  }
  return $snapshot
}

set start_insts  [instance_snapshot]
set start_wiring [wiring_snapshot]
puts [format "start: %d instances, %d signal nets" [dict size $start_insts] [dict size $start_wiring]]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/start.spef
foreach corner $corners {
  read_spef -corner $corner $dir/start.spef
}
report_corner_slack $dir/summary.rpt start

global_route -start_incremental

# ============================================================================
# Edit
# ============================================================================
# The edit script calls metal_net and metal_connect alone. A pin moves from
# its net to another; no cell is made, removed or changed.
set touched     [dict create]
set moves       {}
set spares_used [dict create]
set new_nets    {}
set held_flags  {}
set moved_pins  [dict create]

proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "edit: net $name exists"
  }
  odb::dbNet_create $::block $name
  lappend ::new_nets $name
  return $name
}

proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE} &&
        ($net eq "NULL" || ![string match spare_*_tie_lo [$net getName]])} {
      return 0
    }
  }
  return 1
}

# dont_touch is lifted for the move alone and set again before routing.
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_flags $object
  }
}

proc metal_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "edit: $inst_name/$pin is a supply pin"
  }
  # Chains and the clock tree are frozen.
  if {$pin in {CLK SI SE}} {
    error "edit: $inst_name/$pin belongs to a clock or a scan chain"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "edit: no net $net_name"
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "edit: $net_name is not a signal net"
  }
  if {[regexp {^spare_\w+_(gate\d+|flop\d+|tie)$} $inst_name] && ![dict exists $::spares_used $inst_name]} {
    if {![spare_unused $inst]} {
      error "edit: spare $inst_name is in use in the start"
    }
    dict set ::spares_used $inst_name 1
  }
  # A pin that moves twice hides a slip in the edit.
  if {[dict exists $::moved_pins $inst_name/$pin]} {
    error "edit: $inst_name/$pin is moved twice"
  }
  dict set ::moved_pins $inst_name/$pin 1
  set old [$iterm getNet]
  if {$old eq $net} {
    error "edit: $inst_name/$pin is on $net_name already"
  }
  if {[$iterm isOutputSignal] && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]])} {
    error "edit: $net_name has a driver, so $inst_name/$pin cannot drive it"
  }
  lift_dont_touch $inst
  lift_dont_touch $net
  set old_name "-"
  if {$old ne "NULL"} {
    lift_dont_touch $old
    set old_name [$old getName]
    dict set ::touched $old_name 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
  lappend ::moves [list $inst_name $pin $old_name $net_name]
}

source $::env(ECO_EDIT)
foreach object $held_flags {
  $object setDoNotTouch 1
}
puts [format "edit: %d pins moved, %d new nets, %d spares used, %d nets touched" \
  [llength $moves] [llength $new_nets] [dict size $spares_used] [dict size $touched]]

# Every touched net with a load keeps exactly one driver.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    error "edit: $name has $drivers drivers for its $loads loads"
  }
  if {$loads == 0 && $drivers == 0} {
    puts "edit: net $name is left without pins, and its wiring goes"
  }
  if {$loads == 0 && $name in $new_nets} {
    error "edit: new net $name has no load"
  }
}

# ============================================================================
# Instances against the start
# ============================================================================
# Any instance added, removed, renamed, resized, moved, turned or given
# another placement status fails the stage.
proc check_instances {step} {
  set now [instance_snapshot]
  set differences {}
  dict for {name entry} $now {
    if {![dict exists $::start_insts $name]} {
      lappend differences "added $name ([lindex $entry 0])"
    } elseif {[dict get $::start_insts $name] ne $entry} {
      lappend differences "changed $name from [dict get $::start_insts $name] to $entry"
    }
  }
  dict for {name entry} $::start_insts {
    if {![dict exists $now $name]} {
      lappend differences "removed $name ([lindex $entry 0])"
    }
  }
  foreach line [lrange $differences 0 19] {
    puts "instances: $line"
  }
  if {[llength $differences]} {
    error "instances: [llength $differences] changed from the start after the $step"
  }
  puts "instances: [dict size $now] as in the start after the $step"
}

check_instances edit

# ============================================================================
# Routing of the touched nets
# ============================================================================
proc destroy_wiring {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc count_overflow {file} {
  set overflow 0
  if {[file exists $file]} {
    set report [open $file r]
    while {[gets $report line] >= 0} {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
        incr overflow
      }
    }
    close $report
  }
  return $overflow
}

proc count_violations {file} {
  set violations 0
  set report [open $file r]
  while {[gets $report line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}

dict for {name flag} $touched {
  destroy_wiring $name
}

# The edited layout, for a held route should the direct one disturb other
# nets
set hold_dir $dir/hold
file delete -force $hold_dir
file mkdir $hold_dir
write_def $hold_dir/edited.def

file delete $dir/congestion.rpt
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
set overflow [count_overflow $dir/congestion.rpt]

# On a routed block the detailed router can stop on a pin without access
# point (DRT-1231) of a net that was not touched. That net's wiring goes as
# well and the route is run again; the net then counts as touched.
set released {}
set detail_start [clock seconds]
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $dir/drc.rpt -verbose 1} message]} {
    break
  }
  set pins [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message]
  if {$round == 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error "detailed route: $message"
  }
  foreach {match pin} $pins {
    if {![regexp {^(.*)[/:]([^/:]+)$} $pin -> inst_name pin_name] || [$block findInst $inst_name] eq "NULL"} {
      error "detailed route: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "detailed route: no access point for $pin, wiring of [$net getName] destroyed"
    lappend released [$net getName]
    dict set touched [$net getName] 1
    destroy_wiring [$net getName]
  }
}
set detail_seconds [expr {[clock seconds] - $detail_start}]
set violations [count_violations $dir/drc.rpt]
puts "ROUTE: [dict size $touched] nets, violations $violations, edges over capacity $overflow, $detail_seconds s"

# ============================================================================
# Wiring against the start
# ============================================================================
# The nets whose shapes changed must be exactly the touched ones.
proc changed_nets {} {
  set ::end_wiring [wiring_snapshot]
  set changed {}
  foreach name [lsort -unique [concat [dict keys $::start_wiring] [dict keys $::end_wiring]]] {
    set before [expr {[dict exists $::start_wiring $name] ? [dict get $::start_wiring $name] : {}}]
    set after  [expr {[dict exists $::end_wiring $name] ? [dict get $::end_wiring $name] : {}}]
    if {$before ne $after} {
      lappend changed $name
    }
  }
  return $changed
}

proc untouched_nets {names} {
  set untouched {}
  foreach name $names {
    if {![dict exists $::touched $name]} {
      lappend untouched $name
    }
  }
  foreach name [lrange $untouched 0 19] {
    puts "wiring: untouched net $name changed"
  }
  return $untouched
}

set changed   [changed_nets]
set untouched [untouched_nets $changed]
set held      0

# The detailed router may rip up and reroute neighbours of the touched nets.
# Those are put back from the start, and the touched nets are routed again
# in a scratch session from the edited DEF with every other net held.
if {[llength $untouched]} {
  puts "wiring: [llength $untouched] untouched nets changed, so the touched nets are routed again with the others held"
  set held [llength $untouched]
  foreach {file names} [list touched.txt [dict keys $touched] restore.txt $untouched] {
    set listing [open $hold_dir/$file w]
    puts $listing [join $names \n]
    close $listing
  }
  set ::env(ECO_HOLD_DIR) $hold_dir
  set hold_start [clock seconds]
  if {[catch {exec {*}$::env(ECO_ROUTER) [info script] > $hold_dir/hold.log 2>@1} message]} {
    error "hold: the scratch session failed, see $hold_dir/hold.log: $message"
  }
  unset ::env(ECO_HOLD_DIR)
  set held_wiring [dict create]
  source $hold_dir/wiring.tcl
  dict for {name ops} $held_wiring {
    encode_wire [$block findNet $name] $ops
  }
  set violations [count_violations $hold_dir/drc.rpt]
  set overflow   [count_overflow $hold_dir/congestion.rpt]
  set detail_seconds [expr {$detail_seconds + [clock seconds] - $hold_start}]
  puts "hold: [dict size $held_wiring] nets spliced back, violations $violations, edges over capacity $overflow"
  set changed   [changed_nets]
  set untouched [untouched_nets $changed]
}
if {[llength $untouched]} {
  error "wiring: [llength $untouched] untouched nets changed"
}
file delete $hold_dir/edited.def

set unchanged {}
dict for {name flag} $touched {
  if {$name ni $changed} {
    lappend unchanged $name
  }
}
puts "wiring: [llength $changed] nets changed, all of them touched; [llength $unchanged] touched nets kept their shapes"

# Each added or removed shape counts on its metal or cut layer.
set via_layers [dict create]
foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      dict set via_layers [$via getName] [[$box getTechLayer] getName]
    }
  }
}

set layer_changes [dict create]
foreach name $changed {
  set count [dict create]
  if {[dict exists $start_wiring $name]} {
    foreach shape [dict get $start_wiring $name] {
      dict incr count $shape -1
    }
  }
  if {[dict exists $end_wiring $name]} {
    foreach shape [dict get $end_wiring $name] {
      dict incr count $shape 1
    }
  }
  dict for {shape difference} $count {
    if {$difference == 0} {
      continue
    }
    set layer [lindex $shape 0]
    if {[dict exists $via_layers $layer]} {
      set layer [dict get $via_layers $layer]
    }
    dict incr layer_changes "$layer [expr {$difference > 0 ? "added" : "removed"}]" [expr {abs($difference)}]
  }
}

check_instances route

# ============================================================================
# Reports of the change
# ============================================================================
set listing [open $dir/rerouted_nets.txt w]
foreach name $changed {
  puts $listing $name
}
close $listing

set layers {}
dict for {key count} $layer_changes {
  lappend layers [lindex $key 0]
}
set layers [lsort -unique $layers]
set listing [open $dir/layers.rpt w]
puts $listing [format "%-8s %8s %8s" layer added removed]
foreach layer $layers {
  set added   [expr {[dict exists $layer_changes "$layer added"]   ? [dict get $layer_changes "$layer added"]   : 0}]
  set removed [expr {[dict exists $layer_changes "$layer removed"] ? [dict get $layer_changes "$layer removed"] : 0}]
  puts $listing [format "%-8s %8d %8d" $layer $added $removed]
}
puts $listing ""
puts $listing "changed layers: [join $layers { }]"
puts $listing ""
puts $listing [format "%-36s %-6s %-28s %s" instance pin from to]
foreach move $moves {
  puts $listing [format "%-36s %-6s %-28s %s" {*}$move]
}
foreach name $released {
  puts $listing "released for pin access: $name"
}
close $listing
puts "layers: [join $layers { }]"

set channel [open $dir/summary.rpt a]
puts $channel [format "%-24s %d edges" "edges over capacity" $overflow]
puts $channel [format "%-24s %s" "router violations" $violations]
puts $channel [format "%-24s %d s" "detailed route" $detail_seconds]
puts $channel [format "%-24s %d added, %d resized, %d removed, %d nets rerouted" "revision" 0 0 0 [llength $changed]]
puts $channel [format "%-24s %s" "changed layers" [join $layers { }]]
puts $channel [format "%-24s %d nets" "neighbours put back" $held]
close $channel

# ============================================================================
# Outputs
# ============================================================================
# Fill and chains are the start's, and no cell was removed, added, renamed
# or put on a clock leaf, so the lists of the frozen check stay empty.
save_stage final
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/mca.v
file copy -force [file dirname $::env(ECO_START_DB)]/chains.txt $final_dir/chains.txt
foreach name {removed_cells added_flops renamed_cells clock_leaves} {
  close [open $final_dir/$name.txt w]
}

# ============================================================================
# Timing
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

# Placed view without wires and fill, as the placement checks and the scan
# simulation read the frozen design's placement.
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def [stage_dir place]/mca.def

stage_time final $start

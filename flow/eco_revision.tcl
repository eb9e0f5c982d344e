# ============================================================================
# eco_revision.tcl : functional revision on the frozen routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set dir       [stage_dir route]
set final_dir [stage_dir final]
set prefix    $::env(ECO_PREFIX)
file delete $dir/summary.rpt

read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
bar_cells
routing_settings
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Start
# ============================================================================
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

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
# The edit script names cells and nets of the start by their odb names and
# calls the procedures below. Every net that gains or loses a pin is kept,
# so that its wires are routed again.
set touched      [dict create]
set new_cells    [dict create]
set new_flops    [dict create]
set removed      {}
set tie_index    0
set net_index    0

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no instance $name in the start"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${::prefix}_pin$::net_index]
    incr ::net_index
    $iterm connect $net
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "edit: no port $name"
  }
  return [$bterm getNet]
}

# One tie cell for each constant input, placed later beside its load
proc eco_tie_net {value} {
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
  set name ${::prefix}_tie$::tie_index
  incr ::tie_index
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  dict set ::new_cells $name $inst
  return $net
}

proc eco_add_gate {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "edit: no cell $master_name"
  }
  dict set ::new_cells $name [odb::dbInst_create $::block $master $name]
}

proc eco_add_flop {name master_name domain} {
  eco_add_gate $name $master_name
  dict set ::new_flops $name $domain
}

proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc eco_rewire {inst_name pin net} {
  eco_connect $inst_name $pin $net
}

# An output port is driven through its port buffer, whose input changes.
proc eco_rewire_port {name net} {
  set driver [[eco_port_net $name] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "edit: output $name has no port buffer"
  }
  eco_connect [[$driver getInst] getName] A $net
}

proc eco_remove_gate {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

# A removed scan flop leaves its chain closed behind it. Removals come
# after every rewire, so the loads left on its output are the chain's: the
# next scan input, a scan-out buffer, or a hold buffer on the way to one.
proc eco_remove_flop {name} {
  set inst [eco_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && $scan_in ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
        touch $scan_in
      }
    }
  }
  eco_remove_gate $name
}

source $::env(ECO_EDIT)
puts [format "edit: %d cells added, %d flops, %d cells removed, %d nets touched" \
  [dict size $new_cells] [dict size $new_flops] [llength $removed] [dict size $touched]]

# ============================================================================
# Aims of the new cells
# ============================================================================
# Each new cell aims at the mean of the placed pins that it connects to, a
# few rounds over, so that chains of new cells settle between their ends.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell's input counts its net's driver and its output the net's loads,
# so that a widely used net of the start does not pull it away.
proc pin_places {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    return {}
  }
  set places {}
  set others {}
  if {[$iterm isInputSignal]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend others $driver
    }
  } else {
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend others $other
      }
    }
  }
  foreach other $others {
    set other_name [[$other getInst] getName]
    if {$other_name eq $name} {
      continue
    }
    if {[dict exists $::new_cells $other_name]} {
      if {[dict exists $::aim $other_name]} {
        lappend places [dict get $::aim $other_name]
      }
    } else {
      lappend places [inst_centre [$other getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

set aim [dict create]
for {set round 0} {$round < 4} {incr round} {
  dict for {name inst} $new_cells {
    set places {}
    foreach iterm [$inst getITerms] {
      lappend places {*}[pin_places $iterm $name]
    }
    if {[llength $places]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
      }
      dict set aim $name [list [expr {round($sum_x / [llength $places])}] [expr {round($sum_y / [llength $places])}]]
    }
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $aim $name]} {
    error "new cell $name connects to nothing placed"
  }
}

# ============================================================================
# Spare cells
# ============================================================================
# A new gate takes an unused spare of its function within reach, and a new
# flop on the plain clock an unused spare flop, which is renamed to the
# register. The spare keeps its place, its clock leaf and its chain.
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set spare_reach [expr {25 * $dbu}]
set flop_reach  [expr {40 * $dbu}]

proc cell_function {master_name} {
  regexp {^([A-Z0-9]+?)(x\d|xp\d)} $master_name -> function
  return $function
}

proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE} && $net ne "NULL" &&
        ![string match spare_*_tie_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\w+_(gate|flop)\d+$} [$inst getName]] && [spare_unused $inst]} {
    lappend spares $inst
  }
}

set used_spares {}
set spare_ties [dict create]
set renamed_spares [dict create]
dict for {name inst} $new_cells {
  set function [cell_function [[$inst getMaster] getName]]
  set is_flop [dict exists $new_flops $name]
  if {$is_flop && [dict get $new_flops $name] ne "clk" && [dict get $new_flops $name] ne "pclk"} {
    continue
  }
  lassign [dict get $aim $name] x y
  set best ""
  set best_distance [expr {$is_flop ? $flop_reach : $spare_reach}]
  foreach spare $spares {
    if {$spare in $used_spares || [cell_function [[$spare getMaster] getName]] ne $function} {
      continue
    }
    if {$is_flop} {
      set root [clock_port [[$spare findITerm CLK] getNet]]
      if {$root ne [dict get $new_flops $name]} {
        continue
      }
    }
    lassign [inst_centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  lappend used_spares $best
  set spare_name [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SI SE} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set new_iterm [$inst findITerm $pin]
    set net [$new_iterm getNet]
    set spare_net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$spare_net ne "NULL"} {
        $spare_net setDoNotTouch 0
        dict set spare_ties [$spare_net getName] $spare_net
        touch $spare_net
        $iterm disconnect
      }
      if {$net ne "NULL"} {
        $new_iterm disconnect
        $iterm connect $net
        touch $net
      }
    } elseif {$net ne "NULL"} {
      # A spare flop's output already carries its chain, so the new
      # loads move onto that net.
      $new_iterm disconnect
      if {$spare_net eq "NULL"} {
        $iterm connect $net
      } else {
        foreach load [$net getITerms] {
          $load disconnect
          $load connect $spare_net
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        set net $spare_net
      }
      touch $net
    }
  }
  dict unset new_cells $name
  odb::dbInst_destroy $inst
  if {$is_flop} {
    $best rename $name
    dict unset new_flops $name
    dict set renamed_spares $spare_name $name
  }
  puts [format "spare: %-40s takes %s" $spare_name $name]
}
dict for {tie_name tie_net} $spare_ties {
  $tie_net setDoNotTouch 1
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Fillers give way only around each aim, so that the rest of the start's
# cells stay as they were, and every start cell is locked while the new
# ones are legalized.
# Fillers are taken out for legalization and put back after it, each with
# its own name and place, where no new cell has landed.
set start_fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend start_fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

proc restore_fillers {} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[string match FILLER* [lindex $now 0]] ||
        ([dict exists $::start_insts $name] && [dict get $::start_insts $name] eq $now)} {
      continue
    }
    if {[dict exists $::start_insts $name]} {
      puts "placement: start cell $name changed from [dict get $::start_insts $name] to $now"
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $::start_fillers {
    lassign $entry name master_name x y orient status
    set master [$::db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    } else {
      lappend ::removed $name
    }
  }
  return $restored
}

# Start cells are locked by name while the new ones are legalized. A start
# cell that moves all the same is put back and the new cells legalized again.
proc legalize_new {} {
  for {set round 0} {$round < 3} {incr round} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst $locked {
      lassign [dict get $::start_insts [$inst getName]] master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        puts "placement: start cell [$inst getName] moved, put back"
        $inst setOrient $orient
        $inst setLocation $x $y
        incr moved
      }
    }
    if {$moved == 0} {
      return
    }
  }
  error "start cells keep moving in legalization"
}

dict for {name inst} $new_cells {
  lassign [dict get $aim $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
legalize_new
puts "placement: [dict size $new_cells] new cells legalized"

# ============================================================================
# Clock leaves of the new flops
# ============================================================================
# A new flop joins the nearest leaf net below its domain's root: the clock
# port, or the output of its clock gate. Leaves are the nets of that tree
# that clock registers, and the tree's cells stay as they are.
proc leaf_nets {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        set clocks_flops 1
      } elseif {[string match BUF* $master] && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$clocks_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves_joined [dict create]
dict for {name domain} $new_flops {
  set inst [dict get $new_cells $name]
  if {$domain in {clk pclk}} {
    set root [eco_port_net $domain]
  } else {
    set root [[[eco_inst $domain] findITerm GCLK] getNet]
  }
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf below $domain for $name"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  dict set leaves_joined [$best getName] 1
  puts [format "clock: %-44s on %-32s %6.1f um from its nearest sink" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# ============================================================================
# Scan chains
# ============================================================================
# A new flop goes into its chain just ahead of the nearest chain flop of its
# clock port, so that buffers on the chain's wires stay where they are. A
# flop whose chain predecessor feeds its D through at most two gates is the
# second stage of a synchronizer pair, and the pair stays together.
proc feeds_within {net target depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {$inst eq $target} {
    return 1
  }
  if {$depth == 0 || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [feeds_within [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Repair left buffers and inverter pairs on the chains, which are followed.
proc scan_previous {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return $source
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# The next chain element behind a net and the inverters on the way
proc scan_successor {net} {
  set nets [list [list $net 0]]
  for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
    set next {}
    foreach entry $nets {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $inversions]
        }
        if {[string match scan_out_buffer* [$inst getName]]} {
          return [list "" $inversions]
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set nets $next
  }
  return [list "" 0]
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend chain_flops $inst
  }
}

dict for {name domain} $new_flops {
  set inst [dict get $new_cells $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [inst_centre $inst] x y
  set candidates {}
  foreach flop $chain_flops {
    lassign [inst_centre $flop] fx fy
    lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set spliced 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set flop [lindex $candidate 1]
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $port} {
      continue
    }
    set previous [scan_previous $flop]
    if {$previous ne "" && [feeds_within [[$flop findITerm D] getNet] $previous 2]} {
      continue
    }
    set scan_in [[$flop findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${prefix}_scan$net_index]
      incr net_index
      [$inst findITerm QN] connect $output
    }
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $output
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
    foreach net [list $scan_in $output [[$flop findITerm SE] getNet]] {
      touch $net
    }
    lappend chain_flops $inst
    puts [format "scan: %-44s ahead of %s" $name [$flop getName]]
    set spliced 1
    break
  }
  if {!$spliced} {
    error "no chain found for $name"
  }
}

# Chain table, traced from each scan input
set listing [open $dir/chains.txt w]
puts $listing [format "# %-5s %-6s %-8s %-9s %s" chain index clock inversions instance]
set core_chains 15
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set clock_name [expr {$chain < $core_chains ? "clk" : "pclk"}]
  lassign [scan_successor [eco_port_net "scan_in\[$chain\]"]] flop inversions
  set index 0
  while {$flop ne ""} {
    incr inversions
    puts $listing [format "  %-5d %-6d %-8s %-9d %s" $chain $index $clock_name $inversions [$flop getName]]
    incr index
    if {$index > 5000} {
      error "chain $chain does not end"
    }
    lassign [scan_successor [[$flop findITerm QN] getNet]] flop more
    incr inversions $more
  }
  puts "scan chain $chain: $index flops"
}
close $listing

# Nets that the edit left without any pin go.
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# ============================================================================
# Repair in the changed cones
# ============================================================================
# Only the new cells and their nets may change: every start cell and every
# untouched net is held while the resizer works.
proc hold_start {} {
  set ::held_now {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getName] ni $::used_spare_names &&
        ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_now $inst
    }
  }
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}

proc release_start {} {
  foreach inst $::held_now {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
}

proc strip_fillers {} {
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

set used_spare_names [lmap spare $used_spares {$spare getName}]

# The resizer sees placement estimates on every net, so the new cones get a
# margin for what the router adds: the extraction of the start is no help
# here, since it holds the touched nets' old wiring.
hold_start
estimate_parasitics -placement
report_corner_slack $dir/summary.rpt edited
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
legalize_new
release_start
set restored [restore_fillers]
puts "placement: $restored of [llength $start_fillers] fillers restored"
check_placement -verbose

# ============================================================================
# Routing of the touched nets
# ============================================================================
# Cells that are new or have a new master since the snapshot change their
# pins, so their nets lose their wires and are routed again.
proc route_touched {snapshot round} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
      continue
    }
    # A renamed spare flop keeps its clock leaf and its chain.
    set renamed [expr {$name in [dict values $::renamed_spares]}]
    foreach iterm [$inst getITerms] {
      if {!$renamed || [[$iterm getMTerm] getName] ni {CLK SI SE QN}} {
        touch [$iterm getNet]
      }
    }
  }
  set rerouted 0
  dict for {name net} $::touched {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted_nets $name 1
    incr rerouted
  }
  set ::touched [dict create]
  set congestion $::dir/congestion_$round.rpt
  global_route -end_incremental -congestion_report_file $congestion

  set overflow 0
  if {[file exists $congestion]} {
    set report [open $congestion r]
    while {[gets $report line] >= 0} {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
        incr overflow
      }
    }
    close $report
  }

  set detail_start [clock seconds]
  detailed_route -output_drc $::dir/drc.rpt -verbose 1
  set seconds [expr {[clock seconds] - $detail_start}]

  set violations 0
  set report [open $::dir/drc.rpt r]
  while {[gets $report line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
  puts "ROUTE round $round: $rerouted nets, violations $violations, edges over capacity $overflow, $seconds s"
  return [list $overflow $violations $seconds]
}

proc instance_snapshot_of_start {} {
  set snapshot [dict create]
  dict for {name entry} $::start_insts {
    dict set snapshot $name [lindex $entry 0]
  }
  return $snapshot
}

set rerouted_nets [dict create]
lassign [route_touched [instance_snapshot_of_start] 1] overflow violations detail_seconds

set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr added
    }
  } elseif {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set channel [open $dir/summary.rpt a]
puts $channel [format "%-24s %d edges" "edges over capacity" $overflow]
puts $channel [format "%-24s %s" "router violations" $violations]
puts $channel [format "%-24s %d s" "detailed route" $detail_seconds]
puts $channel [format "%-24s %d added, %d resized, %d removed, %d nets rerouted" "revision" \
  $added $resized [llength $removed] [dict size $rerouted_nets]]
close $channel

# Extraction drops the router's patches, so both databases are saved first.
save_stage route

# ============================================================================
# Fill and outputs
# ============================================================================
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced cells unplaced"
}

save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/mca.v
file copy -force $dir/chains.txt $final_dir/chains.txt

# Lists for the frozen check: start cells that are gone, and the flops that
# joined existing clock leaves.
set listing [open $final_dir/removed_cells.txt w]
foreach name [lsort $removed] {
  puts $listing $name
}
dict for {spare name} $renamed_spares {
  puts $listing $spare
}
close $listing
set listing [open $final_dir/added_flops.txt w]
foreach name [lsort [concat [dict keys $new_flops] [dict values $renamed_spares]]] {
  puts $listing $name
}
close $listing
set listing [open $final_dir/renamed_cells.txt w]
dict for {spare name} $renamed_spares {
  puts $listing "$spare $name"
}
close $listing
set listing [open $final_dir/clock_leaves.txt w]
foreach name [lsort [dict keys $leaves_joined]] {
  puts $listing $name
}
close $listing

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

# ============================================================================
# cts.tcl : clock trees, port budgets and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set dir [stage_dir cts]
file delete $dir/summary.rpt
load_corner_stage place
read_constraints
bar_cells
routing_settings

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between each switching port and the logic. The
# clock inputs are left to the tree.
buffer_ports -inputs -outputs

# Timing repair removed the port buffer of rst_n, whose only loads are the
# synchronizer's asynchronous pins, and sign-off refused the bare port
# (run r05). A buffer is inserted here and held.
insert_buffer -net rst_n -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name rst_n_buffer -net_name rst_n_buffered
set_dont_touch [get_cells rst_n_buffer*]
detailed_placement

# The platform estimates clock wires at the average of all layers. The tree's
# upper levels run on M5 and above, so M5 is the better estimate.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their pins come off the clock now and join
# the register tree once it is built.
set clock_nets [lmap port {clk pclk} {[$block findBTerm $port] getNet}]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      lappend sram_clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the clock: [expr {[llength $sram_clock_pins] / 2}]"

# ============================================================================
# Trunk and H-tree of clk
# ============================================================================
# The trunk runs from a root buffer at the clock pin up the west band and
# east along the gap between the tile rows to the middle of the bank array.
# The H-tree splits there into the four bands (south strip, south tiles,
# north tiles, north strip) and each band into quarters. Five tile columns
# do not split evenly in a binary tree, so the taps sit at the quarter
# points of each band, which keeps every tap at the same wire length and
# buffer count from the middle. All of it is SLVT: the path to the
# north-east tiles misses the insertion limit with slower cells.
set dbu       [$block getDbUnitsPerMicron]
set clk_net   [[$block findBTerm clk] getNet]
set core      [$block getCoreArea]

# Bank array and bands, from the SRAMs
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set half_height  [expr {($array_y0 + $array_y1) / 2}]
set south_top    $array_y0
set north_bottom $array_y1
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  if {$y1 <= $half_height} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}

set middle_x   [expr {($array_x0 + $array_x1) / 2}]
set middle_y   [expr {($south_top + $north_bottom) / 2}]
set band_edges [list [$core yMin] $array_y0 $middle_y $array_y1 [$core yMax]]
set band_names {south_strip south_tiles north_tiles north_strip}
set quarter    [expr {($array_x1 - $array_x0) / 4.0}]

# ----------------------------------------------------------------------------
# Buffer placing
# ----------------------------------------------------------------------------
# A buffer goes to the row site nearest its aim. Rows are cut around the
# SRAMs, so an aim over a macro lands in the channel beside it.
proc nearest_site {master x y} {
  set width [$master getWidth]
  set best {}
  set best_distance 1e18
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $left [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

# Trunk and H-tree cells are held against repairs and rebuilding.
proc clock_buffer {name master_name input_net x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [nearest_site $master [expr {round($x)}] [expr {round($y)}]] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::trunk_nets $net
  return $net
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A stage of 115 um is near the best for these buffers on M6 and M7, where
# the wire delay grows to about the buffer's own.
set trunk_cell  BUFx24_ASAP7_75t_SL
set htree_cell  BUFx16f_ASAP7_75t_SL
set tap_cell    BUFx16f_ASAP7_75t_SL
set trunk_step  115.0

# Sinks come off the port net before the root buffer joins it.
set clock_sinks {}
foreach iterm [$clk_net getITerms] {
  lappend clock_sinks $iterm
  $iterm disconnect
}
set trunk_nets [list $clk_net]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {max([$pin_box xMax], [$core xMin])}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set west_x  [expr {([$core xMin] + $array_x0) / 2}]
set net     [clock_buffer clk_root_buffer $trunk_cell $clk_net $pin_x $pin_y]

set path [list [list $pin_x $pin_y] [list $west_x $pin_y] [list $west_x $middle_y] \
  [list $middle_x $middle_y]]
set legs {}
set length 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend legs [list $x0 $y0 $x1 $y1 $span]
  set length [expr {$length + $span}]
}
set stages [expr {int(ceil($length / ($trunk_step * $dbu)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set aim [expr {$length * $stage / $stages}]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1 span
    if {$aim <= $span || $leg eq [lindex $legs end]} {
      set x [expr {$x0 + ($x1 - $x0) * min(1.0, $aim / $span)}]
      set y [expr {$y0 + ($y1 - $y0) * min(1.0, $aim / $span)}]
      break
    }
    set aim [expr {$aim - $span}]
  }
  set net [clock_buffer clk_trunk_$stage $trunk_cell $net $x $y]
}
puts [format "clock trunk: %.1f um, root buffer and %d stages" [expr {$length / $dbu}] $stages]

# ----------------------------------------------------------------------------
# H-tree and taps
# ----------------------------------------------------------------------------
# Clock gates get taps of their own, one per band, two levels ahead of the
# register taps. A gated register sits behind its gate and the gated net's
# own tree, so both kinds then arrive at about the same time.
set taps      [dict create]
set gate_taps [dict create]
foreach half {south north} lower {0 2} {
  set y_low  [expr {([lindex $band_edges $lower] + [lindex $band_edges [expr {$lower + 1}]]) / 2}]
  set y_high [expr {([lindex $band_edges [expr {$lower + 1}]] + [lindex $band_edges [expr {$lower + 2}]]) / 2}]
  set half_net [clock_buffer clk_htree_$half $htree_cell $net $middle_x [expr {($y_low + $y_high) / 2}]]
  foreach band [list $lower [expr {$lower + 1}]] {
    set band_name [lindex $band_names $band]
    set y_band [expr {([lindex $band_edges $band] + [lindex $band_edges [expr {$band + 1}]]) / 2}]
    set band_net [clock_buffer clk_htree_$band_name $htree_cell $half_net $middle_x $y_band]
    dict set gate_taps $band [clock_buffer clk_gate_tap_$band_name $tap_cell $half_net $middle_x $y_band]
    foreach side {west east} sign {-1 1} {
      set x_side [expr {$middle_x + $sign * $quarter}]
      set side_net [clock_buffer clk_htree_${band_name}_$side $htree_cell $band_net $x_side $y_band]
      foreach offset {-0.5 0.5} {
        set x_tap [expr {$x_side + $offset * $quarter}]
        set index [expr {int(round(($x_tap - $array_x0) / $quarter - 0.5))}]
        dict set taps $band,$index [clock_buffer clk_tap_${band_name}_$index $tap_cell $side_net $x_tap $y_band]
      }
    }
  }
}

# Each register joins the tap of its band and quarter, each clock gate the
# gate tap of its band. The west band joins the westmost quarter.
set tap_loads [dict create]
foreach iterm $clock_sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set band 0
  while {$band < 3 && $y >= [lindex $band_edges [expr {$band + 1}]]} {
    incr band
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set tap_net [dict get $gate_taps $band]
  } else {
    set index [expr {min(3, max(0, int(floor(($x - $array_x0) / $quarter))))}]
    set tap_net [dict get $taps $band,$index]
  }
  $iterm connect $tap_net
  dict incr tap_loads [$tap_net getName]
}
foreach name [lsort [dict keys $tap_loads]] {
  puts [format "clock tap %-32s %5d sinks" $name [dict get $tap_loads $name]]
}

# The tap nets are left to the tree builder, the nets above them are held.
set tap_nets [concat [dict values $taps] [dict values $gate_taps]]
set tap_names [lmap net $tap_nets {$net getName}]
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    $net setDoNotTouch 1
  }
}

# Double width and spacing on M4 to M7 halve the resistance of the long
# trunk and H-tree wires, at the cost of a few tracks.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement

# ============================================================================
# Trees below the taps
# ============================================================================
# The builder starts from the clock ports and follows the held trunk and
# H-tree, so it builds only below the taps, gated nets and pclk included.
# Given the tap nets with -clk_nets instead, it left the gated branches 80
# to 130 ps behind the registers at placement. No net below the taps gets
# a wider rule, because the roots of the 480 gated branches would take two
# tracks each in the crowded south strip.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer   BUFx24_ASAP7_75t_SL

clock_tree_synthesis \
  -buf_list             $clock_buffers \
  -root_buf             $root_buffer \
  -sink_clustering_size 24 \
  -max_skew             30 \
  -apply_ndr            none

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each SRAM is clocked from the net that feeds the leaf buffer of the nearest
# ungated register on its clock, through a buffer of its own. Its pins then
# see the registers' latency, and their 25 fF each stay off the leaf nets.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set clock_roots [dict create]
foreach port {clk pclk} net $clock_nets {
  dict set clock_roots $net $port
}

# The clock port a net hangs on through the tree's buffers, or none when a
# clock gate lies between.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $::clock_roots $net]} {
      return [dict get $::clock_roots $net]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaf_registers [dict create]
set leaf_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_root $net]} {
    dict set leaf_root $net [tree_root $net]
  }
  set root [dict get $leaf_root $net]
  if {$root ne "" && ![dict exists $clock_roots $net]} {
    dict lappend leaf_registers $root [list {*}[iterm_xy [$inst findITerm CLK]] $net]
  }
}

set sram_pins [dict create]
foreach {iterm net} $sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm $net
}

set sram_buffer BUFx12f_ASAP7_75t_SL
set index 0
dict for {sram pins} $sram_pins {
  lassign $pins first_pin net
  set root [dict get $clock_roots $net]
  lassign [iterm_xy $first_pin] x y
  set best ""
  set best_distance 1e18
  foreach candidate [dict get $leaf_registers $root] {
    lassign $candidate cx cy cnet
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cnet
    }
  }
  if {$best eq ""} {
    error "no register leaf found for $sram"
  }
  set feed [[[[net_driver $best] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clkbuf_$index]
  set buffer_net [odb::dbNet_create $block sram_clknet_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  foreach {iterm pin_net} $pins {
    $iterm connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %-44s from %-28s %6.1f um from its leaf" $sram [$feed getName] \
    [expr {$best_distance / 1000.0}]]
  incr index
}
global_connect
detailed_placement

# ============================================================================
# Balance below the taps
# ============================================================================
# The tree builder does not balance one tap against another, so a tap whose
# sinks need one level less, or a register next to a gated branch, arrives
# a stage early. Each early branch gets a buffer at the highest net whose
# whole subtree is early, in a few rounds. Each buffer is counted at 24 ps,
# above the 15 to 21 ps that one adds, so no branch is padded past the
# latest sink.
set pad_cell      BUFx12f_ASAP7_75t_SL
set pad_delay     24.0
set pad_rounds    3

# Output net of a clock buffer or gate, or none for a sink
proc clock_cell_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|ICG)} $master]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        return [$output getNet]
      }
    }
  }
  return ""
}

proc sink_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Latest sink arrival below a net, kept for the round
proc latest_below {net} {
  if {[dict exists $::latest $net]} {
    return [dict get $::latest $net]
  }
  set late -1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [clock_cell_output $iterm]
    if {$next ne "" && $next ne "NULL"} {
      set late [expr {max($late, [latest_below $next])}]
    } else {
      set arrival [sink_arrival $iterm]
      if {$arrival ne ""} {
        set late [expr {max($late, $arrival)}]
      }
    }
  }
  dict set ::latest $net $late
  return $late
}

proc pad_branch {net added} {
  set late [latest_below $net]
  if {$late < -1e29} {
    return
  }
  if {$::pad_target - ($late + $added) >= $::pad_delay} {
    set name clock_pad_$::pad_index
    incr ::pad_index
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver [$net getFirstOutput]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::pad_cell] $name]
    set padded [odb::dbNet_create $::block ${name}_net]
    $padded setSigType CLOCK
    foreach iterm $loads {
      $iterm connect $padded
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $padded
    set added [expr {$added + $::pad_delay}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set next [clock_cell_output $iterm]
      if {$next ne "" && $next ne "NULL"} {
        pad_branch $next $added
      }
    }
  }
}

# Padding rounds
set balance_roots [lmap name $tap_names {$block findNet $name}]
set pad_index 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set latest [dict create]
  set pad_target -1e30
  foreach net $balance_roots {
    set pad_target [expr {max($pad_target, [latest_below $net])}]
  }
  set before $pad_index
  foreach net $balance_roots {
    pad_branch $net 0.0
  }
  puts [format "clock balance round %d: target %.1f ps, %d buffers" $round $pad_target [expr {$pad_index - $before}]]
  if {$pad_index == $before} {
    break
  }
  detailed_placement
}

# ============================================================================
# Port budgets and repair
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack $dir/summary.rpt tree

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_corner_slack $dir/summary.rpt repaired

report_clock_skew -digits 1 > $dir/clock_skew.rpt
report_clock_latency -digits 1 > $dir/clock_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_design_area >> $dir/summary.rpt

save_stage cts
stage_time cts $start

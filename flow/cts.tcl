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
# Tree
# ============================================================================
# SLVT cells throughout: the path to the north-east tiles misses the
# insertion limit with slower ones. No tree net gets a wider rule, because
# the roots of the 480 gated branches would take two tracks each in the
# crowded south strip.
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

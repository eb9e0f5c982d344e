# ============================================================================
# layout.tcl : placed design against floorplan and scan targets
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set failures     0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# Any error below is a failed check, never a silent pass.
proc guarded {name script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict $name 0 "could not run: $message"
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set aspect_target       1.5
set aspect_tolerance    0.05
set utilization_min     0.54
set utilization_max     0.70
set halo_x              2.16
set halo_y              1.08
set track_pitch_m4      0.048
set signal_layers       {M1 M2 M3 M4 M5 M6 M7}
set core_chains         15
set chain_balance       0.10
set clock_corner_reach  10.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach file [list $lef_dir/asap7_tech_1x_201209.lef \
                   $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                   $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                   $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $lef_dir/fakeregfile_128x64.lef \
                   $lef_dir/fakeram7_256x32.lef] {
  read_lef $file
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  puts "FAIL  design                 $message"
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ============================================================================
# Outline and utilization
# ============================================================================
guarded outline {
  set width  [expr {$core_x1 - $core_x0}]
  set height [expr {$core_y1 - $core_y0}]
  set aspect [expr {$width / $height}]
  verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core %.1f x %.1f um, aspect %.3f" $width $height $aspect]
}

guarded utilization {
  set used 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  verdict utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.3f of the core (cells, taps and macros)" $utilization]
}

# ============================================================================
# Macros
# ============================================================================
# Mask SRAMs face east (MY) on a tile's west side, context SRAMs face west
# (R0) on its east side, both in the tile of their bank's column.
guarded macros {
  set problems {}
  set places [dict create]
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.(u_mask_ram0|u_mask_ram1|u_ctx_ram)\.u_macro$} $name -> bank wrapper]} {
      lappend problems "$name: not a bank SRAM"
      continue
    }
    set box [$inst getBBox]
    dict set places $bank,$wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set orient [$inst getOrient]
    set wanted [expr {$wrapper eq "u_ctx_ram" ? "R0" : "MY"}]
    if {$orient ne $wanted} {
      lappend problems "$name: $orient, not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name: not fixed"
    }
    set y_offset [expr {([$box yMin] - [$die yMin]) % round($track_pitch_m4 * $dbu)}]
    if {$y_offset != 0} {
      lappend problems "$name: pins off the M4 tracks"
    }
  }
  set banks [expr {[llength $macros] / 3}]
  set columns [expr {($banks + 1) / 2}]
  for {set bank 0} {$bank < $banks} {incr bank} {
    foreach wrapper {u_mask_ram0 u_mask_ram1 u_ctx_ram} {
      if {![dict exists $places $bank,$wrapper]} {
        lappend problems "bank $bank: $wrapper missing"
      }
    }
    if {[llength $problems] > 0} {
      continue
    }
    lassign [dict get $places $bank,u_mask_ram0] mx0 my0 mx1 my1
    lassign [dict get $places $bank,u_ctx_ram]   cx0 cy0 cx1 cy1
    if {$mx1 >= $cx0} {
      lappend problems "bank $bank: mask SRAMs not west of the context SRAM"
    }
    set column [expr {$bank % $columns}]
    if {$column > 0} {
      lassign [dict get $places [expr {$bank - 1}],u_ctx_ram] px0 py0 px1 py1
      if {$px1 >= $mx0} {
        lappend problems "bank $bank: tile not east of bank [expr {$bank - 1}]"
      }
    }
    if {$bank >= $columns} {
      lassign [dict get $places [expr {$bank - $columns}],u_mask_ram0] sx0 sy0 sx1 sy1
      if {$my0 <= $sy1 || abs($mx0 - $sx0) > 0.01} {
        lappend problems "bank $bank: not north of bank [expr {$bank - $columns}] in its column"
      }
    }
  }
  verdict macros [expr {[llength $problems] == 0 && [llength $macros] > 0}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "[llength $macros] SRAMs in $banks bank tiles"}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Cells are binned by 10 um columns so that each is tested against the few
# macros near it.
guarded keepouts {
  set bins [dict create]
  set bin [expr {round(10 * $dbu)}]
  set hx [expr {round($halo_x * $dbu) - 1}]
  set hy [expr {round($halo_y * $dbu) - 1}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
                      [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
    for {set column [expr {[lindex $keepout 0] / $bin}]} {$column <= [lindex $keepout 2] / $bin} {incr column} {
      dict lappend bins $column [list [$inst getName] {*}$keepout]
    }
  }
  set intruders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend intruders "[$inst getName] unplaced"
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set column [expr {$x0 / $bin}]
    if {![dict exists $bins $column]} {
      continue
    }
    foreach keepout [dict get $bins $column] {
      lassign $keepout macro kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
        lappend intruders "[$inst getName] in the keep-out of $macro"
      }
    }
  }
  verdict keepouts [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : \
      "no cell within $halo_x x $halo_y um of a macro"}]
}

# ============================================================================
# Pins
# ============================================================================
proc pin_edge {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set die $::die
  set distances [list \
    left   [expr {[$box xMin] - [$die xMin]}] \
    right  [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top    [expr {[$die yMax] - [$box yMax]}]]
  set edge left
  set best 1e18
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set edge $name
    }
  }
  return [list $edge [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

guarded pins {
  set rules {
    {ack_*   top}
    {req_*   bottom}
    {grant_* bottom}
    {rsp_*   bottom}
    {apb_*   left}
    {scan_*  left}
    {pclk    left}
    {rst_n   left}
    {presetn left}
  }
  set problems {}
  set lane_x [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend problems "$name has no pin"
      continue
    }
    lassign [pin_edge $bterm] edge layer x y
    if {$layer ni $signal_layers} {
      lappend problems "$name on $layer"
    }
    if {$name eq "clk"} {
      if {$x - $core_x0 > $clock_corner_reach && $y - $core_y0 > $clock_corner_reach} {
        lappend problems "clk not at the southwest corner"
      }
      continue
    }
    set wanted none
    foreach rule $rules {
      if {[string match [lindex $rule 0] $name]} {
        set wanted [lindex $rule 1]
        break
      }
    }
    if {$wanted eq "none"} {
      lappend problems "$name has no edge rule"
    } elseif {$edge ne $wanted} {
      lappend problems "$name on the $edge edge, not $wanted"
    }
    if {[regexp {^ack_data\[(\d+)\]$} $name -> bit]} {
      dict lappend lane_x [expr {$bit / 22}] $x
    }
  }
  for {set lane 1} {$lane < 16} {incr lane} {
    if {[dict exists $lane_x $lane] && [dict exists $lane_x [expr {$lane - 1}]] &&
        [tcl::mathfunc::min {*}[dict get $lane_x $lane]] < [tcl::mathfunc::max {*}[dict get $lane_x [expr {$lane - 1}]]]} {
      lappend problems "ack lane $lane not east of lane [expr {$lane - 1}]"
    }
  }
  verdict pins [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first [lindex $problems 0]" : "every port on its edge and layer, lanes in order"}]
}

# ============================================================================
# Routing layers
# ============================================================================
# The flow's setting is read from the setup script, and no signal wire or
# pin of the design may lie above the last signal layer.
guarded routing_layers {
  set setup [open $::env(FLOW_DIR)/setup.tcl]
  set text [read $setup]
  close $setup
  set problems {}
  if {![regexp {set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)} $text -> s0 s1 c0 c1]} {
    lappend problems "no set_routing_layers line in the flow"
  } else {
    foreach layer [list $s0 $s1 $c0 $c1] {
      if {$layer ni $signal_layers} {
        lappend problems "flow routes on $layer"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {[string match M* $layer] && $layer ni $signal_layers} {
        lappend problems "[$net getName] on $layer"
        break
      }
    }
  }
  verdict routing_layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "signals on $s0 to $s1, clocks on $c0 to $c1"}]
}

# ============================================================================
# Scan chains
# ============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
      if {[llength $inputs] != 1} {
        return none
      }
      set net [lindex $inputs 0]
    }
  }
  return none
}

# A scan net reaches back to its source through buffers, or inverters in
# pairs, which repairs may have put in.
proc upstream {net} {
  set inversions 0
  set trail [list [$net getName] 0]
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$depth > 0 && [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend trail [$net getName] $inversions
  }
  return $trail
}

proc reaches {net source} {
  set trail [upstream $net]
  set name [$source getName]
  return [expr {[dict exists $trail $name] && [dict get $trail $name] % 2 == 0}]
}

guarded scan_chains {
  set listing [open $::env(SCAN_CHAINS)]
  set chains [dict create]
  set clocks [dict create]
  foreach line [split [read $listing] \n] {
    if {[string match {#*} $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] chain index clock_name inversions name
    dict lappend chains $chain $name
    dict set clocks $chain $clock_name
  }
  close $listing

  set problems {}
  set enables [dict create]
  set on_chain [dict create]
  set core_lengths {}
  if {[dict size $chains] != $core_chains + 1} {
    lappend problems "[dict size $chains] chains, not [expr {$core_chains + 1}]"
  }
  dict for {chain names} $chains {
    set wanted_clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $names {
      dict set on_chain $name 1
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "chain $chain: $name not in the design"
        break
      }
      set si [[$inst findITerm SI] getNet]
      if {$si eq "NULL" || ![reaches $si $previous]} {
        lappend problems "chain $chain: $name breaks the chain"
        break
      }
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $wanted_clock} {
        lappend problems "chain $chain: $name not on $wanted_clock"
      }
      set enable [[$inst findITerm SE] getNet]
      if {![dict exists $enables $enable]} {
        dict set enables $enable [reaches $enable [[$block findBTerm scan_en] getNet]]
      }
      if {![dict get $enables $enable]} {
        lappend problems "chain $chain: $name not enabled by scan_en"
      }
      set previous [[$inst findITerm QN] getNet]
    }

    # The chain's last output reaches its port through buffers only.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {![reaches $port_net $previous]} {
      lappend problems "chain $chain: scan_out\[$chain\] not driven by its last flop"
    }

    # A last flop whose D comes from the other domain through at most two
    # gates would be a synchronizer's first stage.
    set last [$block findInst [lindex $names end]]
    if {$last eq "NULL"} {
      continue
    }
    set nets [list [[$last findITerm D] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          if {[clock_root [[$inst findITerm CLK] getNet]] ne $wanted_clock} {
            lappend problems "chain $chain ends on a synchronizer's first stage"
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set nets $next
    }
    if {$chain < $core_chains} {
      lappend core_lengths [llength $names]
    }
  }

  if {[llength $core_lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > $chain_balance * $longest} {
      lappend problems "core chains from $shortest to $longest flops"
    }
  }

  set plain 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
    if {[regexp {^(DFFH|DFFL)} $master]} {
      incr plain
    }
  }
  if {$plain > 0} {
    lappend problems "$plain flops were not swapped for scan flops"
  }
  foreach problem [lrange $problems 0 9] {
    puts "      $problem"
  }
  verdict scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first [lindex $problems 0]" : \
      "[dict size $chains] chains, core chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"}]
}

puts [expr {$failures ? "layout check: $failures failed" : "layout check: all passed"}]
exit [expr {$failures ? 1 : 0}]

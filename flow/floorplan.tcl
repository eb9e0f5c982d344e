# ============================================================================
# floorplan.tcl : outline, SRAM tiles, pins, taps and spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]
set dir [stage_dir floorplan]

read_physical_views
read_libraries
read_verilog $::env(NETLIST)
link_design mca
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# ============================================================================
# Outline
# ============================================================================
# Utilization counts every flop at the size of its scan twin, because the
# scan stage swaps them after this one.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set target_utilization 0.56
set aspect_ratio       1.5
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$core_height * $aspect_ratio}]

# Keep the core on a 0.432 um grid across (sites, M3, M4 and M5 tracks) and a
# 2.16 um grid up (eight rows, M4 tracks), so macro places land on both.
set grid_x 0.432
set grid_y 2.16
set derived_width  [snap $core_width  $grid_x]
set derived_height [snap $core_height $grid_y]

# Frozen outline. The RTL froze with this core, which 56% utilization at
# 1.5:1 gave for the frozen netlist (run r04); the derivation above is still
# reported against it, so a drift of the netlist shows in outline.rpt.
set core_width  264.816
set core_height 177.120

set margin      2.16
set die_width   [expr {$core_width  + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set report [open $dir/outline.rpt w]
puts $report [format "%-28s %12.1f um2" "standard cells with scan"  $cell_area]
puts $report [format "%-28s %12d"       "flops counted as scan"      $flop_count]
puts $report [format "%-28s %12.1f um2" "SRAM macros"                $macro_area]
puts $report [format "%-28s %12.2f"     "target utilization"         $target_utilization]
puts $report [format "%-28s %12.1f um2" "core area needed"           $core_area]
puts $report [format "%-28s %8.3f x %.3f um" "core from 56%"        $derived_width $derived_height]
puts $report [format "%-28s %8.3f x %.3f um" "core, frozen"         $core_width $core_height]
puts $report [format "%-28s %8.3f x %.3f um" "die"                  $die_width $die_height]
puts $report [format "%-28s %12.3f"     "utilization of this core" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# ============================================================================
# SRAM tiles
# ============================================================================
# Two rows of tiles, bank c south and bank c + NUM_BANKS/2 north in column c.
# Mask SRAMs stand on the west side of a tile with their pins turned east
# (MY), the context SRAM on the east side with its pins facing west (R0), so
# neighbouring tiles meet back to back. Only R0 and MY keep the M4 pins on
# their tracks.
set num_banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    incr num_banks
  }
}
set columns [expr {($num_banks + 1) / 2}]

set mask_width   8.36
set mask_height  33.6
set ctx_width    8.36
set ctx_height   42.0
set back_gap     1.728
set row_gap      2.16
set stack_gap    0.48
set west_strip   [snap [expr {0.05 * $core_width}] $grid_x]
set tile_pitch   [expr {($core_width - $west_strip) / $columns}]
set stack_height [expr {2 * $mask_height + $stack_gap}]
set array_height [expr {2 * $stack_height + $row_gap}]

# The crossbar in the north strip is about three times the allocator and
# gather in the south strip, so the north strip gets the larger share.
set south_strip  [snap [expr {0.42 * ($core_height - $array_height)}] $grid_y]
set centre_y     [expr {$margin + $south_strip + $stack_height + $row_gap / 2}]

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.(u_mask_ram0|u_mask_ram1|u_ctx_ram)\.u_macro$} \
         [$inst getName] -> bank wrapper]} {
    dict lappend srams $bank,$wrapper $inst
  }
}

proc find_sram {bank wrapper} {
  if {![dict exists $::srams $bank,$wrapper] || [llength [dict get $::srams $bank,$wrapper]] != 1} {
    error "bank $bank $wrapper: no single macro found"
  }
  return [dict get $::srams $bank,$wrapper]
}

proc put_sram {inst x y orientation} {
  set x [snap $x 0.048]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}


set channel_centres {}
for {set column 0} {$column < $columns} {incr column} {
  set tile_west [expr {$margin + $west_strip + $column * $tile_pitch}]
  set tile_east [expr {$tile_west + $tile_pitch}]
  set mask_x [expr {$column == 0 ? $tile_west : $tile_west + $back_gap / 2}]
  set ctx_x  [expr {($column == $columns - 1 ? $tile_east : $tile_east - $back_gap / 2) - $ctx_width}]
  set mask_x [expr {ceil($mask_x / $grid_x) * $grid_x}]
  set ctx_x  [expr {floor($ctx_x / $grid_x) * $grid_x}]
  lappend channel_centres [expr {($mask_x + $mask_width + $ctx_x) / 2}]

  foreach {bank row} [list $column south [expr {$column + $columns}] north] {
    if {$bank >= $num_banks} {
      continue
    }
    if {$row eq "south"} {
      set top [expr {$centre_y - $row_gap / 2}]
      put_sram [find_sram $bank u_mask_ram0] $mask_x [expr {$top - $stack_height}]    MY
      put_sram [find_sram $bank u_mask_ram1] $mask_x [expr {$top - $mask_height}]     MY
      put_sram [find_sram $bank u_ctx_ram]   $ctx_x  [expr {$top - $ctx_height}]      R0
    } else {
      set bottom [expr {$centre_y + $row_gap / 2}]
      put_sram [find_sram $bank u_mask_ram0] $mask_x $bottom                          MY
      put_sram [find_sram $bank u_mask_ram1] $mask_x [expr {$bottom + $mask_height + $stack_gap}] MY
      put_sram [find_sram $bank u_ctx_ram]   $ctx_x  $bottom                          R0
    }
  }
}

# ============================================================================
# Rows and taps
# ============================================================================
# The halo cuts rows on every side of a macro and keeps cells off the pin
# edge. Row pieces too short for a tap are dropped by tapcell.
set halo_x 2.16
set halo_y 1.08
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ============================================================================
# Pins
# ============================================================================
set die_top [expr {$die_height}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge layer from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      top    { set location [list $position $::die_top] }
      bottom { set location [list $position 0] }
      left   { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Ack lanes, north, lane 0 at the west end
set north_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend north_pins "ack_valid\[$lane\]"
  for {set bit [expr {22 * $lane}]} {$bit < 22 * $lane + 22} {incr bit} {
    lappend north_pins "ack_data\[$bit\]"
  }
  lappend north_pins "ack_credit\[$lane\]"
}
spread_pins $north_pins top M5 [expr {$margin + $west_strip}] [expr {$margin + $core_width}]

# Requests, grant and responses, south, around the allocator and gather
proc response_lane {lane} {
  set names [list "rsp_valid\[$lane\]"]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * $lane + 48} {incr bit} {
    lappend names "rsp_data\[$bit\]"
  }
  lappend names "rsp_ready\[$lane\]"
  return $names
}
set south_pins [concat [response_lane 0] [response_lane 1] \
  req_valid [port_bits {req_data*}] req_ready \
  grant_valid [port_bits {grant_tag*}] \
  [response_lane 2] [response_lane 3]]
spread_pins $south_pins bottom M5 \
  [expr {$margin + $west_strip + $tile_pitch}] [expr {$margin + $core_width - $tile_pitch}]

# Clock at the southwest corner, on the trunk's layer
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$margin + 1.0}]] -force_to_die_boundary

# APB, resets and pclk, west, in the middle third
set apb_pins [concat rst_n presetn pclk apb_sel apb_enable apb_write \
  [port_bits {apb_addr*}] [port_bits {apb_wdata*}] \
  [port_bits {apb_rdata*}] apb_ready apb_slverr apb_irq]
spread_pins $apb_pins left M4 [expr {$die_height / 3}] [expr {2 * $die_height / 3}]

# Scan, west, on M6: chain k of the core clock sits at the height of its
# band, and the APB chain next to the APB pins.
place_pin -pin_name scan_en -layer M6 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
for {set chain 0} {$chain < 15} {incr chain} {
  set y [expr {$margin + ($chain + 0.5) * $core_height / 15}]
  place_pin -pin_name "scan_in\[$chain\]"  -layer M6 -location [list 0 [expr {$y - 0.5}]] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M6 -location [list 0 [expr {$y + 0.5}]] -force_to_die_boundary
}
set y [expr {$die_height / 2 + 3.0}]
place_pin -pin_name "scan_in\[15\]"  -layer M6 -location [list 0 $y] -force_to_die_boundary
place_pin -pin_name "scan_out\[15\]" -layer M6 -location [list 0 [expr {$y + 1.0}]] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# ============================================================================
# Spare cells
# ============================================================================
# Each group holds gates and two scan flops on the domain's clock, all inputs
# tied low. The gates are kept from repairs; the flops are left free, since
# the tree builder refuses a flop under dont_touch, and join the scan chains.
set spare_gates {NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 NAND2x1 NOR2x1}
set spare_flops {SDFHx1 SDFHx1}

proc free_span {row x width} {
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set x [expr {max($x, [$row_box xMin])}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  while {$x + $width <= [$row_box xMax]} {
    set clear 1
    foreach box $::placed_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $y && $y1 > $y && $x0 < $x + $width && $x1 > $x} {
        set clear 0
        set x [expr {[$row_box xMin] + (($x1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return -1
}

proc nearest_row {x y} {
  set best {}
  set best_distance 1e18
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [um 10]} {
      continue
    }
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set distance [expr {abs([$box yMin] - $y) + $dx}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  return $best
}

proc add_spare_group {name x y clock_net} {
  set vt_suffix _ASAP7_75t_R
  set tie_master [$::db findMaster TIELOx1$vt_suffix]
  set tie_net [odb::dbNet_create $::block ${name}_tie_lo]
  set cells [list [list tie TIELOx1]]
  set index 0
  foreach gate $::spare_gates {
    lappend cells [list gate$index $gate]
    incr index
  }
  set index 0
  foreach flop $::spare_flops {
    lappend cells [list flop$index $flop]
    incr index
  }

  set width 0
  foreach cell $cells {
    set width [expr {$width + [[$::db findMaster [lindex $cell 1]$vt_suffix] getWidth]}]
  }
  set row [nearest_row [um $x] [um $y]]
  set left [free_span $row [expr {[um $x] - $width / 2}] $width]
  if {$left < 0} {
    error "no room for spare group $name"
  }
  set row_y [[$row getBBox] yMin]

  foreach cell $cells {
    lassign $cell suffix cell_name
    set master [$::db findMaster $cell_name$vt_suffix]
    set inst [odb::dbInst_create $::block $master ${name}_$suffix]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set left [expr {$left + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$suffix eq "tie"} {
        if {$pin eq "L"} {
          $iterm connect $tie_net
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT" && $pin ni {SI SE}} {
        $iterm connect $tie_net
      }
    }
    if {![string match flop* $suffix]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}

set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set clk_net  [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set mask_top_south [expr {$centre_y - $row_gap / 2}]
for {set bank 0} {$bank < $num_banks} {incr bank} {
  set column [expr {$bank % $columns}]
  set x [lindex $channel_centres $column]
  if {$bank < $columns} {
    set y [expr {$mask_top_south - $mask_height}]
  } else {
    set y [expr {$centre_y + $row_gap / 2 + $mask_height}]
  }
  add_spare_group spare_bank$bank $x $y $clk_net
}
add_spare_group spare_alloc [expr {$margin + $core_width / 2}] [expr {$margin + $south_strip / 2}] $clk_net
add_spare_group spare_regs  [expr {$margin + $west_strip / 2}] [expr {$die_height / 2}] $pclk_net

# ============================================================================
# Reports
# ============================================================================
report_design_area
save_stage floorplan
stage_time floorplan $start

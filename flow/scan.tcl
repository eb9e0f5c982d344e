# ============================================================================
# scan.tcl : scan flop swap and chain stitching by placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]
set dir [stage_dir scan]
load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Swap
# ============================================================================
# ASAP7 scan flops have QN only and no asynchronous reset. Every DFFHQN takes
# the SDFH of the same drive and flavour, which keeps its polarity. The reset
# synchronizers keep their asynchronous flops and stay off the chains.
set swapped  0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
      lappend unscanned [list [$inst getName] $master_name]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, [llength $unscanned] sequential cells left without scan"

set report [open $dir/unscanned.rpt w]
foreach entry $unscanned {
  puts $report [format "%-60s %s" {*}$entry]
}
close $report

# ============================================================================
# First placement
# ============================================================================
global_placement -density 0.65

# ============================================================================
# Clock domains and synchronizers
# ============================================================================
# A flop's domain is the port its clock net reaches through clock gates,
# buffers and inverters.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root none
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq "none"} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [clock_root [dict get $inputs CLK]]
      } elseif {[llength $inputs] == 2} {
        set root [clock_root [lindex $inputs 1]]
      }
    }
  }
  dict set ::roots $net $root
  return $root
}

# A synchronizer's first stage takes its D from a flop of the other domain
# through at most two gates (its synchronous reset among them), and its
# second stage takes D from the first in the same way.
proc source_flops {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend found $inst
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
  return $found
}

set roots [dict create]
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}

set sources [dict create]
set first_stages [dict create]
foreach inst $flops {
  dict set sources $inst [source_flops [[$inst findITerm D] getNet]]
  foreach source [dict get $sources $inst] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      dict set first_stages $inst 1
    }
  }
}

set follower [dict create]
set followed [dict create]
foreach inst $flops {
  foreach source [dict get $sources $inst] {
    if {[dict exists $first_stages $source] && ![dict exists $follower $source] &&
        ![dict exists $followed $inst] && ![dict exists $first_stages $inst] &&
        [dict get $domain $source] eq [dict get $domain $inst]} {
      dict set follower $source $inst
      dict set followed $inst 1
    }
  }
}

puts "scan order: [dict size $follower] synchronizer pairs kept together"

# ============================================================================
# Chain order
# ============================================================================
# Each unit is a flop, or a first stage with its second stage behind it, so
# no chain ends on a first stage. Core chains are horizontal bands with equal
# flop counts, run east along the lower half and back west along the upper
# half, so both ends sit at the west pins of the band.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc units_of {clock_name} {
  set units {}
  foreach inst $::flops {
    if {[dict get $::domain $inst] ne $clock_name || [dict exists $::followed $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $::follower $inst]} {
      lappend members [dict get $::follower $inst]
    }
    lassign [centre $inst] x y
    lappend units [list $x $y $members]
  }
  return $units
}

proc band_order {units} {
  set units [lsort -real -index 1 $units]
  set half  [expr {[llength $units] / 2}]
  set lower [lsort -real -increasing -index 0 [lrange $units 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 0 [lrange $units $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set core_units [lsort -real -index 1 [units_of clk]]
set apb_units  [units_of pclk]
set other_count [expr {[llength $flops] - [llength [concat {*}[lmap unit [concat $core_units $apb_units] {lindex $unit 2}]]]}]
if {$other_count > 0} {
  error "$other_count scan flops are on neither clk nor pclk"
}

set core_chains 15
set core_total 0
foreach unit $core_units {
  incr core_total [llength [lindex $unit 2]]
}
set chains {}
set band {}
set filled 0
set chain 0
foreach unit $core_units {
  lappend band $unit
  incr filled [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $filled >= ($chain + 1) * $core_total / double($core_chains)} {
    lappend chains [band_order $band]
    set band {}
    incr chain
  }
}
lappend chains [band_order $band]
lappend chains [band_order $apb_units]

# ============================================================================
# Stitching
# ============================================================================
set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

set listing [open $dir/chains.txt w]
puts $listing [format "# %-5s %-6s %-8s %-9s %s" chain index clock inversions instance]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock_name [expr {$chain < $core_chains ? "clk" : "pclk"}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en_net
    incr inversions
    puts $listing [format "  %-5d %-6d %-8s %-9d %s" $chain $index $clock_name $inversions [$inst getName]]
    set previous [output_net $inst]
    incr index
  }

  # The port's tie cell goes, and a buffer drives the port from the last QN.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[llength [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ? 1 : [continue]}}]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last [lindex $order end]
  $buffer setLocation {*}[centre $last]
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %2d: %5d flops on %s, %s" $chain [llength $order] $clock_name \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}
close $listing
global_connect

save_stage scan
stage_time scan $start

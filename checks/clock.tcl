# ============================================================================
# clock.tcl : clock insertion, skew and SLVT share
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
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
set insertion_max   380.0
set skew_max        60.0
set slvt_share_max  0.28
set clock_ports     {clk pclk}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
set sram_masters {fakeregfile_128x64 fakeram7_256x32}
set vt_tags      {R L SL}

if {[catch {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $sram_masters {
    read_liberty $lib_dir/$macro.lib
  }
  read_def $::env(LAYOUT_DEF)
  read_sdc $::env(CLOCK_SDC)
  source $platform_dir/setRC.tcl
} message]} {
  puts "FAIL  design                 $message"
  exit 1
}
set block [ord::get_db_block]

# Routed wires are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts "parasitics: [expr {$routed ? {extracted from routed wires} : {estimated from placement}}]"

# ============================================================================
# Insertion and skew
# ============================================================================
# A sink is a register clock pin or an SRAM clock pin. Its insertion is the
# late arrival of the rising edge at the slow corner, derates included, so
# the skew is the spread of those arrivals over the clock.
# Every SRAM must show a clocked pin, or its clock was lost.
proc sram_clock_pins {} {
  set pins {}
  set unclocked {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
        lappend pins $pin
        set found 1
      }
    }
    if {!$found} {
      lappend unclocked [$inst getName]
    }
  }
  return [list $pins $unclocked]
}

lassign [sram_clock_pins] srams unclocked_srams
verdict sram_clock_pins [expr {[llength $srams] > 0 && [llength $unclocked_srams] == 0}] \
  "[llength $srams] clocked SRAM pins, [llength $unclocked_srams] SRAMs without a clock [lrange $unclocked_srams 0 3]"

foreach port $clock_ports {
  guarded "tree_$port" {
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ni $sram_masters &&
          [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    verdict "tree_$port" [expr {$direct == 0}] "$direct registers on the port net itself"
  }

  guarded "insertion_$port" {
    set sinks [all_registers -clock [get_clocks $port] -edge_triggered -clock_pins]
    foreach pin $srams {
      if {$port in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == 0} {
      error "no sinks of $port"
    }
    set latest  -1e30
    set earliest 1e30
    set latest_pin {}
    set earliest_pin {}
    set count 0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no arrival at [get_full_name $pin]"
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
      incr count
    }
    set skew [expr {$latest - $earliest}]
    puts [format "      %-22s %d sinks, earliest %.1f ps at %s" $port $count $earliest $earliest_pin]
    puts [format "      %-22s latest %.1f ps at %s" $port $latest $latest_pin]
    verdict "insertion_$port" [expr {$latest <= $insertion_max}] \
      [format "%.1f ps, limit %.0f ps" $latest $insertion_max]
    verdict "skew_$port" [expr {$skew <= $skew_max}] \
      [format "%.1f ps, limit %.0f ps" $skew $skew_max]
  }
}

# ============================================================================
# SLVT share
# ============================================================================
# Cells with logic only: taps, fillers and decaps are left out.
guarded slvt_share {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {double($slvt) / $cells}]
  verdict slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%d of %d cells, %.1f %%, limit %.0f %%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

if {$failures > 0} {
  puts "clock check: $failures failed"
  exit 1
}
puts "clock check: all passed"

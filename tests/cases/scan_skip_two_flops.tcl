# ============================================================================
# scan_skip_two_flops.tcl : netlist copy with two scan flops bypassed
# ============================================================================
# The first scan flop (in netlist order) whose SI comes straight from the QN
# of a flop that is itself fed straight from a third takes that third flop's
# SI instead. Its chain is then two flops short, with the same polarity, so
# only an exact length check finds it.

lassign $argv netlist spoiled

set file [open $netlist r]
set text [read $file]
close $file

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set flop_pattern {SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s+\(([^;]*)\);}
set flops {}
set qn_driver [dict create]
set si_of [dict create]
foreach {whole name pins} [regexp -all -inline -indices $flop_pattern $text] {
  set name [string range $text {*}$name]
  set pins_start [lindex $pins 0]
  set pins_text [string range $text {*}$pins]
  if {![regexp -indices {\.SI\(([^()]*)\)} $pins_text -> si_range] ||
      ![regexp {\.QN\(([^()]*)\)} $pins_text -> qn]} {
    continue
  }
  set si_first [expr {$pins_start + [lindex $si_range 0]}]
  set si_last  [expr {$pins_start + [lindex $si_range 1]}]
  lappend flops [list $name $si_first $si_last [string range $text $si_first $si_last]]
  dict set qn_driver $qn $name
  dict set si_of $name [string range $text $si_first $si_last]
}
puts "scan fault: [llength $flops] scan flops read"

# ----------------------------------------------------------------------------
# Bypass
# ----------------------------------------------------------------------------
foreach flop $flops {
  lassign $flop third si_first si_last si
  if {![dict exists $qn_driver $si]} continue
  set second [dict get $qn_driver $si]
  set second_si [dict get $si_of $second]
  if {![dict exists $qn_driver $second_si]} continue
  set first [dict get $qn_driver $second_si]
  if {$first eq $third || $second eq $third} continue
  set new_si [dict get $si_of $first]

  set text [string replace $text $si_first $si_last $new_si]
  set file [open $spoiled w]
  puts -nonewline $file $text
  close $file
  puts "scan fault: $third takes SI from [string trim $new_si], bypassing $first and $second"
  exit 0
}

puts "scan fault: no three flops in a row found"
exit 1

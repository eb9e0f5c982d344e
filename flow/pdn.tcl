# ============================================================================
# pdn.tcl : power grid from the rails to the M9 pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]
load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# The grid is fed at 12 bump points per net, so most of the drop lies in
# M8 and M9 spreading the current from each bump. Neither carries signals.
# M9 keeps to 2 um stripes, the widest that the kit's rules allow, and the
# stripe width also sets the size of the bump contact. M8 is capped at 2 um
# too, but stripes under 0.5 um need only 0.04 um spacing, so narrow stripes
# give each net 46% of the layer instead of 33%. M7 stays sparse because it
# carries the north-south buses. The M5 straps are 2.7 um apart because the
# rails are thin, and row ends beside the SRAM halos would otherwise lie up
# to 5 um from a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.48  -spacing 0.04  -pitch 1.04 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0

# The default via arrays break the V6 and V8 spacing rules, so the cut
# pitches are given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grids
# ============================================================================
# The SRAM supply pins are M4 bars across the whole macro. A mask SRAM draws
# about 12 mA, several times the current of the cells on the same area, so
# each macro gets its own M5, M6 and M7 straps and takes its current
# straight up to M8 instead of along the core M6 straps to the next M7
# strap. The first strap sits clear of the pin edge whichever way the macro
# faces.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.5 0.2 0.5 0.2}

add_pdn_stripe -grid sram -layer M5 -width 0.12  -pitch 1.44 -offset 0.72
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen -failed_via_report [stage_dir pdn]/failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

save_stage pdn
stage_time pdn $start

# ============================================================================
# handoff_abstract.tcl : LEF abstract and constraints for integration
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set start [clock seconds]
set stage $::env(HANDOFF_STAGE)
set dir   [stage_dir handoff]

read_libraries
read_db $build_dir/$stage/mca.odb

# ============================================================================
# LEF abstract
# ============================================================================
# Signals fill M1 to M7 and the supply mesh fills M8 and M9, so every layer
# in use is blocked over the whole die. The top then reaches the block only
# at its edge pins and at the M9 supply pins, and no top-level wire runs
# over it to couple into nets that the block's own parasitics leave out.
write_abstract_lef -bloat_occupied_layers $dir/mca.lef

# ============================================================================
# Constraints
# ============================================================================
# The func mode is written as sign-off reads it, with clocks propagated and
# port budgets counted from the registers' mean clock arrival at the slow
# corner, which needs that corner's parasitics. The file merges the sourced
# constraints and names the reference pin itself, so it stands without the
# sign-off command's SDC procedures.
read_spef $dir/mca_SS.spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/mca_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $dir/mca.sdc

puts [format "STAGE %-10s %6d s" handoff_abstract [expr {[clock seconds] - $start}]]

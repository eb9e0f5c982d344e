# ============================================================================
# synth.tcl : gatesyn script, RTL to ASAP7 netlist
# ============================================================================

lassign $argv out_dir num_banks threads sdc_file
set rtl_files [lrange $argv 4 end]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. LVT comes first and sets the units; RVT and SLVT follow
# for the logic to mix. The macros come last, their views are in ns.
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_256x32.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops themselves are
# swapped in after the floorplan. Flops stay LVT so that clock-to-Q is the
# same on every path and SLVT is left for the clock tree and the arbiters.
# The sub-x1 sizes are barred as in the platform, to ease pin access.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names, their polarity and their duplicates, so that
# sign-off's register matching and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_slang -top mca -G NUM_BANKS=$num_banks {*}$rtl_files
link_design mca

# Every clock gate stays, also one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {![llength $clock_gates]} {
  error "no clock gate found: mca_clock_gate names its cell u_icg"
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 5% later than layout, for what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $out_dir/reports
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/mca.v
write_register_record $out_dir/reports/registers.tsv
report_results                > $out_dir/reports/results.txt
report_cell_usage -flat       > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20  > $out_dir/reports/paths.txt
report_check_types -violators > $out_dir/reports/electrical.txt
report_self_check             > $out_dir/reports/self_check.txt

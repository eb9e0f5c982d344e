# ============================================================================
# layout_bad.tcl : placed design spoiled for the layout check
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                   fakeregfile_128x64.lef fakeram7_256x32.lef] {
  read_lef $lef_dir/$file
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Mask SRAM of bank 5 turned back to R0, pins away from its channel
foreach inst [$block getInsts] {
  if {[regexp {^gen_bank\\?\[5\\?\]\.u_bank\.u_mask_ram0\.u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set sram $inst
  }
}

# First ack lane's valid moved to the south edge
set bpin [lindex [[$block findBTerm {ack_valid[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 200000 0 [expr {200000 + $width}] $height

# One cell pushed against an SRAM's pin edge
set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 2700}]
    set flop $inst
    break
  }
}

# Chain broken at that flop's scan input
[$flop findITerm SI] disconnect

write_def $::env(BAD_DEF)

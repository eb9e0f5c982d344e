# ============================================================================
# clock_bad.tcl : clock tree spoiled for the clock check
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                   fakeregfile_128x64.lef fakeram7_256x32.lef] {
  read_lef $lef_dir/$file
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set clk_net [[$block findBTerm clk] getNet]

# Fifty registers and one SRAM taken off the tree onto the clock port
set moved 0
foreach inst [$block getInsts] {
  if {$moved < 50 && [string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $clk_net
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect $clk_net
    break
  }
}

# Every RVT inverter and two-input gate turned SLVT, past the share
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|NAND2|NOR2|AND2|OR2|XOR2|XNOR2|BUF)\w*_ASAP7_75t_R$} $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

write_def $::env(BAD_DEF)

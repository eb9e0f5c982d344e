# ============================================================================
# mca_eco3.spares.tcl : reserve status and interrupt on spare cells
# ============================================================================
# Metal-only edit on the routed database of mca_eco2. Every new function is
# an unused spare cell of Korhogo-MCA specification, section 9, whose pins
# move from the group's tie net to existing or new nets. Nets of the start
# are named by what they carry in mca_eco2; the equivalence check of the
# routed netlist against the patched RTL is what proves the names right.

# ----------------------------------------------------------------------------
# Core sample of the reserve (clk)
# ----------------------------------------------------------------------------
# The sample is within_idle = reserve_on & (free_count - r0_valid <=
# RESERVE): mca_eco2_n8 is reserve_on and mca_eco2_n50 the compare,
# inverted. The compare arrives about 860 ps into the slow-corner cycle, so
# it goes straight into the last gate, an OAI22 of the bank 1 group beside
# the compare, whose buffer drives the bank 2 group's spare flip-flop 50 um
# away.
# The allocator group's spare flip-flops, 90 um away on an earlier clock
# leaf, would miss setup by about 30 ps.
# _030442_ is the snapshot load (the enable of the snapshot clock gate,
# core reset included) and net6749 the register file's core reset copy,
# inverted. The OAI22 forms
#   D = ~((load | Q_n) & (~(launch & ~core_reset & reserve_on) | n50)),
# that is load ? ~core_reset & reserve_on & ~n50 : Q, since the load is
# the launch or the reset.

# The sample's QN leaves through the bank 2 group's buffer, back to the
# OAI22 and on to the APB copy.
metal_net mca_eco3_snapshot_n
metal_connect spare_bank2_gate3 A spare_bank2_flop0_scan_q
metal_connect spare_bank2_gate3 Y mca_eco3_snapshot_n

metal_net mca_eco3_armed_n
metal_connect spare_bank1_gate0 A net6749
metal_connect spare_bank1_gate0 B mca_eco2_n8
metal_connect spare_bank1_gate0 Y mca_eco3_armed_n

# The launch alone, without the reset, from the terms of the snapshot
# load: _030374_ and _030375_ are the acknowledge and request toggles,
# _024740_ and _024741_ their inversions. The load itself then meets only
# the last gate.
metal_net mca_eco3_launch_n
metal_connect spare_bank1_gate4 A1 _030374_
metal_connect spare_bank1_gate4 A2 _030375_
metal_connect spare_bank1_gate4 B1 _024740_
metal_connect spare_bank1_gate4 B2 _024741_
metal_connect spare_bank1_gate4 Y mca_eco3_launch_n

metal_net mca_eco3_sample
metal_connect spare_bank1_gate1 A mca_eco3_launch_n
metal_connect spare_bank1_gate1 B mca_eco3_armed_n
metal_connect spare_bank1_gate1 Y mca_eco3_sample

# NAND2 with both inputs on one net: an inverter
metal_net mca_eco3_sample_n
metal_connect spare_bank1_gate6 A mca_eco3_sample
metal_connect spare_bank1_gate6 B mca_eco3_sample
metal_connect spare_bank1_gate6 Y mca_eco3_sample_n

metal_net mca_eco3_snapshot_d
metal_connect spare_bank1_gate5 A1 _030442_
metal_connect spare_bank1_gate5 A2 mca_eco3_snapshot_n
metal_connect spare_bank1_gate5 B1 mca_eco3_sample_n
metal_connect spare_bank1_gate5 B2 mca_eco2_n50
metal_connect spare_bank1_gate5 Y mca_eco3_snapshot_d

metal_net mca_eco3_snapshot_far
metal_connect spare_bank1_gate3 A mca_eco3_snapshot_d
metal_connect spare_bank1_gate3 Y mca_eco3_snapshot_far
metal_connect spare_bank2_flop0 D mca_eco3_snapshot_far

# ----------------------------------------------------------------------------
# APB copy of the reserve (pclk)
# ----------------------------------------------------------------------------
# The copy is the west band group's first spare flip-flop. Its input gates
# sit in the bank 6 group beside the register file, where _079749_ is
# copy_load (the enable of the copy clock gate) and _030441_ is ~copy_reset,
# and the bank 5 group's buffer carries D west. The copy's QN comes back
# through the west band group's buffer.
# D = load ? ~copy_reset & snapshot : Q
metal_net mca_eco3_copy_west_n
metal_connect spare_regs_gate3 A spare_regs_flop0_scan_q
metal_connect spare_regs_gate3 Y mca_eco3_copy_west_n

metal_net mca_eco3_copy_n
metal_connect spare_bank6_gate0 A _079749_
metal_connect spare_bank6_gate0 B _030441_
metal_connect spare_bank6_gate0 Y mca_eco3_copy_n

metal_net mca_eco3_copy_d
metal_connect spare_bank6_gate5 A1 _079749_
metal_connect spare_bank6_gate5 A2 mca_eco3_copy_west_n
metal_connect spare_bank6_gate5 B1 mca_eco3_copy_n
metal_connect spare_bank6_gate5 B2 mca_eco3_snapshot_n
metal_connect spare_bank6_gate5 Y mca_eco3_copy_d

metal_net mca_eco3_copy_far
metal_connect spare_bank5_gate3 A mca_eco3_copy_d
metal_connect spare_bank5_gate3 Y mca_eco3_copy_far
metal_connect spare_regs_flop0 D mca_eco3_copy_far

# ----------------------------------------------------------------------------
# IRQ_ENABLE bit 1 (pclk, west band group)
# ----------------------------------------------------------------------------
# _092345_ is ~(write of IRQ_ENABLE), already gated by the APB reset, and
# net8 is ~apb_reset. D = write ? wdata[1] : ~apb_reset & Q, with the reset
# folded into the first OR term: (write | apb_reset) = ~(~write & ~apb_reset).
# The inverted write data comes from the bank 0 group beside the input
# buffer of apb_wdata[1].
metal_net mca_eco3_enable_hold_n
metal_connect spare_regs_gate0 A _092345_
metal_connect spare_regs_gate0 B net8
metal_connect spare_regs_gate0 Y mca_eco3_enable_hold_n

# NOR2 with both inputs on one net: an inverter
metal_net mca_eco3_wdata1_n
metal_connect spare_bank0_gate1 A net11604
metal_connect spare_bank0_gate1 B net11604
metal_connect spare_bank0_gate1 Y mca_eco3_wdata1_n

metal_net mca_eco3_enable_d
metal_connect spare_regs_gate5 A1 mca_eco3_enable_hold_n
metal_connect spare_regs_gate5 A2 spare_regs_flop1_scan_q
metal_connect spare_regs_gate5 B1 _092345_
metal_connect spare_regs_gate5 B2 mca_eco3_wdata1_n
metal_connect spare_regs_gate5 Y mca_eco3_enable_d
metal_connect spare_regs_flop1 D mca_eco3_enable_d

# The enable leaves for the read path through the group's inverter, and the
# bank 6 group turns it back.
metal_net mca_eco3_enable_west
metal_connect spare_regs_gate2 A spare_regs_flop1_scan_q
metal_connect spare_regs_gate2 Y mca_eco3_enable_west

metal_net mca_eco3_enable_n
metal_connect spare_bank6_gate6 A mca_eco3_enable_west
metal_connect spare_bank6_gate6 B mca_eco3_enable_west
metal_connect spare_bank6_gate6 Y mca_eco3_enable_n

# ----------------------------------------------------------------------------
# apb_irq (pclk, west band group)
# ----------------------------------------------------------------------------
# _056572_ is the register's input in mca_eco2 (~apb_reset & log valid &
# enable bit 0). The reserve term ~apb_reset & copy & enable bit 1 is ORed
# in through an AOI22 and an inverter beside the two spare flip-flops.
metal_net mca_eco3_both
metal_connect spare_regs_gate1 A spare_regs_flop0_scan_q
metal_connect spare_regs_gate1 B spare_regs_flop1_scan_q
metal_connect spare_regs_gate1 Y mca_eco3_both

metal_net mca_eco3_irq_n
metal_connect spare_regs_gate4 A1 _056572_
metal_connect spare_regs_gate4 A2 _056572_
metal_connect spare_regs_gate4 B1 net8
metal_connect spare_regs_gate4 B2 mca_eco3_both
metal_connect spare_regs_gate4 Y mca_eco3_irq_n

metal_net mca_eco3_irq_d
metal_connect spare_regs_gate6 A mca_eco3_irq_n
metal_connect spare_regs_gate6 B mca_eco3_irq_n
metal_connect spare_regs_gate6 Y mca_eco3_irq_d
metal_connect {u_regs.u_apb.apb_irq$_DFF_P_} D mca_eco3_irq_d

# ----------------------------------------------------------------------------
# Read data (pclk)
# ----------------------------------------------------------------------------
# The read path of mca_eco2 forms bit k as G & ~AND(terms), where G is
# ~apb_reset & read enable and each term is 0 for a word that sets bit k.
# _054131_ and its copy net12442 are G & (word == ID), and _030691_,
# _030704_ and _030686_ are ~(word == STATUS), ~(word == IRQ_ENABLE) and
# ~(word == ID). A new bit replaces the ID term ~(word == ID) of its AND by
# ~(G & word == ID) & ~(word == REG & Q), which under G is the same term
# with the new one.

# STATUS bit 3: reserve copy. The hit crosses to the bank 5 group through
# the bank 6 group's buffer.
metal_net mca_eco3_status_hit
metal_connect spare_bank6_gate1 A _030691_
metal_connect spare_bank6_gate1 B mca_eco3_copy_west_n
metal_connect spare_bank6_gate1 Y mca_eco3_status_hit

metal_net mca_eco3_status_hit_west
metal_connect spare_bank6_gate3 A mca_eco3_status_hit
metal_connect spare_bank6_gate3 Y mca_eco3_status_hit_west

metal_net mca_eco3_bit3_term
metal_connect spare_bank5_gate7 A net12442
metal_connect spare_bank5_gate7 B mca_eco3_status_hit_west
metal_connect spare_bank5_gate7 Y mca_eco3_bit3_term
metal_connect mca_eco2_g74 E mca_eco3_bit3_term

# IRQ_ENABLE bit 1: enable bit. The AOI22 with paired inputs is a NOR2.
metal_net mca_eco3_enable_hit
metal_connect spare_bank6_gate7 A _030704_
metal_connect spare_bank6_gate7 B mca_eco3_enable_n
metal_connect spare_bank6_gate7 Y mca_eco3_enable_hit

metal_net mca_eco3_bit1_term
metal_connect spare_bank6_gate4 A1 net12442
metal_connect spare_bank6_gate4 A2 net12442
metal_connect spare_bank6_gate4 B1 mca_eco3_enable_hit
metal_connect spare_bank6_gate4 B2 mca_eco3_enable_hit
metal_connect spare_bank6_gate4 Y mca_eco3_bit1_term
metal_connect mca_eco2_g58 C mca_eco3_bit1_term

# ID revision 0x04: bit 10 gains the ID read, in the bank 5 group, where
# _054109_ is the bit-10 input of mca_eco2 and net12441 is
# ~(G & word == ID). Bits 8 and 9 lose it by rewiring alone: the AND5
# input of bit 8 that takes ~(G & word == ID) takes a copy of another input
# instead, and the shared term ~(word == 5) & ~(word == ID) of bit 9
# becomes ~(word == 5).
metal_net mca_eco3_bit10_n
metal_connect spare_bank5_gate1 A _054109_
metal_connect spare_bank5_gate1 B _054109_
metal_connect spare_bank5_gate1 Y mca_eco3_bit10_n

metal_net mca_eco3_bit10_d
metal_connect spare_bank5_gate0 A mca_eco3_bit10_n
metal_connect spare_bank5_gate0 B net12441
metal_connect spare_bank5_gate0 Y mca_eco3_bit10_d
metal_connect {u_regs.u_apb.apb_rdata[10]$_SDFF_PP0_} D mca_eco3_bit10_d

metal_connect mca_eco2_g85 E mca_eco2_n104
metal_connect _108446_ B _030684_

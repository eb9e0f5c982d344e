# ============================================================================
# mca_eco3.registers : the spare flip-flops that hold the revision's registers
# ============================================================================
# One line for each new register: the spare flip-flop of mca_eco2's layout
# that the spare edit takes, and the RTL register that it holds (Korhogo-MCA
# specification, section 11.3, spare table). The equivalence run pairs each
# with its register by this list; the layout keeps the spares' names.

spare_bank2_flop0   u_regs.u_core.snapshot_reserve
spare_regs_flop0    u_regs.u_apb.reserve_copy
spare_regs_flop1    u_regs.u_apb.irq_reserve_enable

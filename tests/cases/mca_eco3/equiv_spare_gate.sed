# ============================================================================
# equiv_spare_gate.sed : one spare gate of the reserve interrupt changed
# ============================================================================
# The spare NOR2 that joins the reserve copy and its enable for apb_irq
# becomes a NAND2 of the same drive and threshold voltage; pins and nets
# stay, and the rest of the routed netlist passes unchanged.

s/^ NOR2x1_ASAP7_75t_R spare_regs_gate1 (/ NAND2x1_ASAP7_75t_R spare_regs_gate1 (/

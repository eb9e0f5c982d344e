# ============================================================================
# bench_status_enable_apb_reset.sed : reserve interrupt enable kept through presetn
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: apb_reset
# says: after the APB reset in the reserve: IRQ_ENABLE reads 0x00000003
s/irq_reserve_enable <= ~apb_reset \& (/irq_reserve_enable <= (/

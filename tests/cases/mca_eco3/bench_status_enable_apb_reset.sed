# ============================================================================
# bench_status_enable_apb_reset.sed : reserve interrupt enable kept through presetn
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: regs: reserve interrupt enable set after the APB reset
s/irq_reserve_enable <= ~apb_reset \& (/irq_reserve_enable <= (/

# ============================================================================
# bench_status_irq_ungated.sed : reserve interrupt ignores its enable
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: enables cleared while the bit is 1: apb_irq 1
s/(reserve_copy \& irq_reserve_enable)/reserve_copy/

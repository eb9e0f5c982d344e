# ============================================================================
# bench_status_irq_no_reserve.sed : apb_irq without its reserve term
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: with an enabled source
s/apb_irq    <= (log_valid_copy \& irq_enable_reg) | (reserve_copy \& irq_reserve_enable);/apb_irq    <= log_valid_copy \& irq_enable_reg;/

# ============================================================================
# bench_status_enable_late.sed : reserve interrupt enable acts a cycle late
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: in the cycle of the IRQ_ENABLE write and
s/^  logic        irq_reserve_enable;/  logic        irq_reserve_enable;\n  logic        irq_reserve_enable_late;/
s/(reserve_copy \& irq_reserve_enable);/(reserve_copy \& irq_reserve_enable \& irq_reserve_enable_late);\n      irq_reserve_enable_late <= irq_reserve_enable;/

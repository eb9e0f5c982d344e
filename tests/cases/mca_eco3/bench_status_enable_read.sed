# ============================================================================
# bench_status_enable_read.sed : IRQ_ENABLE bit 1 reads the log enable
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: IRQ_ENABLE reads 0x00000003, expected 0x00000001
s/read_value = {30'd0, irq_reserve_enable, irq_enable_reg};/read_value = {30'd0, irq_enable_reg, irq_enable_reg};/

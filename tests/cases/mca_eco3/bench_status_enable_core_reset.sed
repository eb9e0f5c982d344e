# ============================================================================
# bench_status_enable_core_reset.sed : core reset clears the reserve interrupt enable
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: core_reset
# says: IRQ_ENABLE reads 0x00000000, expected 0x00000002
s/irq_reserve_enable <= ~apb_reset \& (/irq_reserve_enable <= ~apb_reset \& ~core_in_reset \& (/

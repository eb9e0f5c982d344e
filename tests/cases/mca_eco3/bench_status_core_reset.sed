# ============================================================================
# bench_status_core_reset.sed : reserve copy kept through the core reset
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: core_reset
# says: core reset: apb_irq still high in pclk cycle
s/reserve_copy <= ~copy_reset \& snapshot_reserve;/reserve_copy <= core_in_reset ? reserve_copy : ~apb_reset \& snapshot_reserve;/

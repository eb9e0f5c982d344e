# ============================================================================
# bench_status_core_reset_first.sed : reserve copy kept through a short core reset
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reset_first_cycle
# says: core reset: STATUS reads 0x00000008 as the first access
s/reserve_copy <= ~copy_reset \& snapshot_reserve;/reserve_copy <= core_in_reset ? reserve_copy : ~apb_reset \& snapshot_reserve;/

# ============================================================================
# bench_status_copy_stuck.sed : reserve copy never loaded
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: STATUS.reserve reads 0 in pclk cycle
s/reserve_copy <= ~copy_reset \& snapshot_reserve;/reserve_copy <= reserve_copy;/

# ============================================================================
# bench_status_copy_apb_reset.sed : reserve copy kept through presetn
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: apb_reset
# says: as the first access after the reset
s/reserve_copy <= ~copy_reset \& snapshot_reserve;/reserve_copy <= ~core_in_reset \& snapshot_reserve;/

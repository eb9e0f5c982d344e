# ============================================================================
# bench_status_off_by_one.sed : reserve bit compares one below RESERVE
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve_status
# says: STATUS.reserve reads 0 in pclk cycle
s/assign reserve_in_force = within_idle;/assign reserve_in_force = reserve_on \& (free_count < FREE_BITS'(reserve_floor));/

# ============================================================================
# bench_status_reserve_off.sed : reserve bit ignores RESERVE 0
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve_status
# says: STATUS.reserve reads 1 in pclk cycle
s/assign reserve_in_force = within_idle;/assign reserve_in_force = free_count <= FREE_BITS'(reserve_floor);/

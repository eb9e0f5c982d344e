# ============================================================================
# bench_reserve_no_lookahead.sed : reserve ignores the handshake in progress
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve
# says: bulk request taken with
s/(free_count <= FREE_BITS'(reserve_floor) + 1'b1);/(free_count <= FREE_BITS'(reserve_floor));/

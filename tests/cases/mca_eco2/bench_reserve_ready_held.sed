# ============================================================================
# bench_reserve_ready_held.sed : ready stays high after a barrier handshake
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve
# says: without a barrier presented alone before
s/assign reserve_open  = handshake ? ~within_taken : (~within_idle | barrier_next);/assign reserve_open  = handshake ? (~within_taken | req_data[87]) : (~within_idle | barrier_next);/

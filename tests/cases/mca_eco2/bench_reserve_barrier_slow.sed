# ============================================================================
# bench_reserve_barrier_slow.sed : barriers wait one cycle more in the reserve
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve
# says: barrier handshakes in cycles
s/assign barrier_next  = req_valid \& req_data\[87\] \& ~req_ready;/assign barrier_next  = req_valid \& req_data[87] \& ~req_ready \& ~r0_valid;/

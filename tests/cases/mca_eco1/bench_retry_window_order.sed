# ============================================================================
# bench_retry_window_order.sed : newer window entry goes first
# ============================================================================
# file: rtl/mca_ack_lane.sv
# run: errors
# says: RETRY, then OK of one destination: DROP_STALE reads
s/assign dispatch_select\[0\] = window_free\[0\] & ~(window_free\[1\] & first_window);/assign dispatch_select[0] = window_free[0] \& ~(window_free[1] \& ~first_window);/
s/assign dispatch_select\[1\] = window_free\[1\] & ~(window_free\[0\] & ~first_window);/assign dispatch_select[1] = window_free[1] \& ~(window_free[0] \& first_window);/

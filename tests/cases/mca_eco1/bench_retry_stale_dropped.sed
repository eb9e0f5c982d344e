# ============================================================================
# bench_retry_stale_dropped.sed : RETRY to a FREE tag not counted
# ============================================================================
# file: rtl/mca_bank.sv
# run: errors
# says: RETRY to a FREE tag: DROP_STALE reads
s/stale_event     = ack_stale;/stale_event     = ack_stale \& ~b0_retry;/

# ============================================================================
# bench_retry_clears.sed : bank lets a RETRY clear its bit
# ============================================================================
# file: rtl/mca_bank.sv
# run: errors
# says: unexpected response
s/ | b0_retry);$/);/
/^                       & ~b0_retry$/d

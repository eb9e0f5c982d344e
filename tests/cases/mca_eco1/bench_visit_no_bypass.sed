# ============================================================================
# bench_visit_no_bypass.sed : scrubber visit reads the state without bypass
# ============================================================================
# file: rtl/mca_bank.sv
# run: timeout
# says: was FREE at the scrubber's visit
s/\.visit_state    (visit_state),/.visit_state    (b0_state),/

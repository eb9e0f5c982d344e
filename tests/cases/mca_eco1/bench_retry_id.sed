# ============================================================================
# bench_retry_id.sed : ID keeps the first revision's number
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: errors
# says: ID reads
s/read_value = {16'h4D43, 8'h02, 8'(NUM_BANKS)};/read_value = {16'h4D43, 8'h01, 8'(NUM_BANKS)};/

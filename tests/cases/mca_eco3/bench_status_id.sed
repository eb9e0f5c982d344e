# ============================================================================
# bench_status_id.sed : ID.revision still 0x03
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: ID reads 0x4d43030a
s/{16'h4D43, 8'h04, 8'(NUM_BANKS)}/{16'h4D43, 8'h03, 8'(NUM_BANKS)}/

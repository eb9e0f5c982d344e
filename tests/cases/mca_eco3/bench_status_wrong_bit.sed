# ============================================================================
# bench_status_wrong_bit.sed : STATUS shows the reserve in bit 4
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: with reserved bits set
s/{28'd0, reserve_copy, log_valid_copy,/{27'd0, reserve_copy, 1'b0, log_valid_copy,/

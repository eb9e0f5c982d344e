# ============================================================================
# bench_reserve_wide_write.sed : RESERVE takes bits 7:4 of the write
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve
# says: RESERVE keeps bits 3:0
s/reserve_reg        <= apb_wdata\[3:0\];/reserve_reg        <= apb_wdata[7:4];/

# ============================================================================
# bench_command_orphan_acked.sed : command orphaned by an APB reset acknowledged
# ============================================================================
# file: rtl/mca_regs_core.sv
# run: apb_reset
# says: the retire was lost
s/((done_count == 3'd1) \&\& !orphaned)/(done_count == 3'd1)/

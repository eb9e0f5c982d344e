# ============================================================================
# bench_status_read_filtered.sed : STATUS bit 3 needs the copy two cycles
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: from neither source
s/^  logic reserve_copy;/  logic reserve_copy;\n  logic reserve_copy_last;\n\n  always_ff @(posedge pclk) begin\n    reserve_copy_last <= reserve_copy;\n  end/
s/{28'd0, reserve_copy, log_valid_copy,/{28'd0, reserve_copy \& reserve_copy_last, log_valid_copy,/

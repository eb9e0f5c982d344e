# ============================================================================
# bench_status_short_hidden.sed : STATUS shows the reserve from its second load
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: short reserve: apb_irq high in pclk cycles
# STATUS[3] reads 1 only once two copy loads in a row took 1, while apb_irq
# still follows the copy itself: a reserve of one snapshot raises the
# interrupt, and no STATUS read shows it.
s/^  logic reserve_copy;$/  logic reserve_copy;\n  logic reserve_copy_before;\n  always_ff @(posedge pclk) if (copy_load) reserve_copy_before <= reserve_copy;/
s/read_value = {28'd0, reserve_copy, log_valid_copy, command_busy, core_ready_copy};/read_value = {28'd0, reserve_copy \& reserve_copy_before, log_valid_copy, command_busy, core_ready_copy};/

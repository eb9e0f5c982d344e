# ============================================================================
# bench_reserve_core_reset_clears.sed : core reset also resets the registers
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve
# says: RESERVE after the core reset
/^    if (apb_reset) begin$/{
  N
  s/^    if (apb_reset) begin\n      timeout_enable_reg <= ENABLE_RESET;/    if (apb_reset || core_in_reset) begin\n      timeout_enable_reg <= ENABLE_RESET;/
}

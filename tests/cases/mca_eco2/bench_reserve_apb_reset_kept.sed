# ============================================================================
# bench_reserve_apb_reset_kept.sed : APB reset alone keeps RESERVE
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve
# says: first RESERVE read after the APB reset
s/^      reserve_reg        <= RESERVE_RESET;/      if (core_in_reset) reserve_reg <= RESERVE_RESET;/

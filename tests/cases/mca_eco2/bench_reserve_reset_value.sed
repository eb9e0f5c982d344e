# ============================================================================
# bench_reserve_reset_value.sed : RESERVE register resets to 12
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve
# says: RESERVE after reset
s/reserve_reg        <= RESERVE_RESET;/reserve_reg        <= 4'd12;/

# ============================================================================
# bench_reserve_low_ignored.sed : core copy takes no value below 8
# ============================================================================
# file: rtl/mca_regs_core.sv
# run: reserve
# says: was not taken within 16 pclk
s/barrier_reserve <= config_reserve;/barrier_reserve <= config_reserve[3] ? config_reserve : 4'd8;/

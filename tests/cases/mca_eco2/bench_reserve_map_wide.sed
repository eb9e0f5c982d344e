# ============================================================================
# bench_reserve_map_wide.sed : address 0x03C answers without an error
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve
# says: read after RESERVE
s/localparam logic \[9:0\] WORD_LAST        = 10'd14;/localparam logic [9:0] WORD_LAST        = 10'd15;/

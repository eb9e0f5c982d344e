# ============================================================================
# bench_reserve_late_free.sed : free count takes frees two cycles later
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve
# says: response of the lifting completion
s/^  logic \[FREED_BITS-1:0\] freed_sum_q;/  logic [FREED_BITS-1:0] freed_sum_q;\n  logic [FREED_BITS-1:0] freed_sum_late;\n  logic [FREED_BITS-1:0] freed_sum_later;/
s/^      freed_sum_q <= freed_sum;/      freed_sum_q <= freed_sum_later;\n      freed_sum_later <= freed_sum_late;\n      freed_sum_late <= freed_sum;/
s/^      freed_sum_q <= '0;/      freed_sum_q <= '0;\n      freed_sum_later <= '0;\n      freed_sum_late <= '0;/

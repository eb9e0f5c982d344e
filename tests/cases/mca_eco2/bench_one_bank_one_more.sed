# ============================================================================
# bench_one_bank_one_more.sed : reserve withholds one tag too many
# ============================================================================
# file: rtl/mca_alloc.sv
# run: one_bank
# says: tags FREE with a bulk request waiting
s/assign within_idle   = reserve_on \& (free_count <= FREE_BITS'(reserve_floor));/assign within_idle   = reserve_on \& (free_count <= FREE_BITS'(reserve_floor) + 1'b1);/
s/assign within_taken  = reserve_on \& (free_count <= FREE_BITS'(reserve_floor) + 1'b1);/assign within_taken  = reserve_on \& (free_count <= FREE_BITS'(reserve_floor) + 2'd2);/

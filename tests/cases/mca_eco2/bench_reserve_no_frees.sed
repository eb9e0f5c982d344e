# ============================================================================
# bench_reserve_no_frees.sed : free count never takes a free
# ============================================================================
# file: rtl/mca_alloc.sv
# run: reserve
# says: was not taken after the reserve lifted
s/free_count  <= free_count + FREE_BITS'(freed_sum_q) - FREE_BITS'(r0_valid);/free_count  <= free_count - FREE_BITS'(r0_valid);/

# ============================================================================
# bench_status_idle_free.sed : FREE_TAGS reads with its lowest bit flipped
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: in an idle time
# The free count's APB copy is read with bit 0 inverted. No other check of
# the run reads FREE_TAGS against the reference model, so the idle-time
# check, which reads FREE_TAGS beside STATUS, must be the one to fail.
s/read_value = {19'd0, free_count_copy};/read_value = {19'd0, free_count_copy ^ FREE_BITS'(1)};/

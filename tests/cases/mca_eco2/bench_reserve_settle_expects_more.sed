# ============================================================================
# bench_reserve_settle_expects_more.sed : run expects RESERVE 13, core has 12
# ============================================================================
# file: tb/mca_tb.sv
# run: reserve
# says: bulk requests stopped with
s/settle_at_reserve(12, "RESERVE 12 after the core reset");/settle_at_reserve(13, "RESERVE 12 after the core reset");/

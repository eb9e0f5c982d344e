# ============================================================================
# bench_status_core_reset.sed : snapshot bit not cleared by the core reset
# ============================================================================
# file: rtl/mca_regs_core.sv
# run: reserve_status
# says: regs: snapshot reserve bit set in the core reset
s/snapshot_reserve <= ~core_reset \& reserve_in_force;/snapshot_reserve <= reserve_in_force;/

# ============================================================================
# bench_status_copy_pulse.sed : reserve copy held one cycle per load
# ============================================================================
# file: rtl/mca_regs_apb.sv
# run: reserve_status
# says: apb_irq high for only
s/reserve_copy <= ~copy_reset \& snapshot_reserve;/reserve_copy <= ~copy_reset \& snapshot_reserve;\n    end else begin\n      reserve_copy <= 1'b0;/

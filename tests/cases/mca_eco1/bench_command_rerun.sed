# ============================================================================
# bench_command_rerun.sed : APB reset leaves the command start armed
# ============================================================================
# file: rtl/mca_regs_core.sv
# run: command_reset
# says: CMD_DROPPED went from
/armed       <= 1'b1;/,/armed       <= 1'b0;/s/end else if (apb_in_reset) begin/end else if (1'b0) begin/

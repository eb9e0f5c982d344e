# ============================================================================
# bench_retry_dup_qualified.sed : duplicate test on the qualified clear
# ============================================================================
# file: rtl/mca_bank.sv
# run: errors
# says: RETRY on a cleared bit: DUPLICATE reads
s/assign already_clear = |(~prior & b0_operand);/assign already_clear = |(~prior \& clear);/

# ============================================================================
# xcheck_credit_no_reset.sed : ack lane credit count left without reset
# ============================================================================
/credit_pending <= 4'(LANE_CREDITS);/d

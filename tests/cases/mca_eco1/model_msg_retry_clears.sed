# ============================================================================
# model_msg_retry_clears.sed : message model, RETRY clears its bit
# ============================================================================
s/^  RETRY_KEEPS_BIT     : true;/  RETRY_KEEPS_BIT     : false;/

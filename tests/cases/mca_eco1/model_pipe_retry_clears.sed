# ============================================================================
# model_pipe_retry_clears.sed : pipeline model, RETRY clears its bit
# ============================================================================
s/^  RETRY_KEEPS_BIT : true;/  RETRY_KEEPS_BIT : false;/

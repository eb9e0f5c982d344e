# ============================================================================
# model_pipe_no_state_bypass.sed : pipeline model, bypass carries the mask only
# ============================================================================
s/^\(  STATE_BYPASS *: *\)true;/\1false;/

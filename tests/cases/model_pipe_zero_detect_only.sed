# ============================================================================
# model_pipe_zero_detect_only.sed : pipeline model, mask-only bypass and zero detect
# ============================================================================
s/^\(  STATE_BYPASS *: *\)true;/\1false;/
s/^\(  COMPLETE_ON_SET *: *\)true;/\1false;/

# ============================================================================
# model_msg_reset_not_shared.sed : message model, egress ports keep copies over reset
# ============================================================================
s/^\(  RESET_SHARED *: *\)true;/\1false;/

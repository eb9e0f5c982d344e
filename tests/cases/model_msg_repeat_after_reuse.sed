# ============================================================================
# model_msg_repeat_after_reuse.sed : message model, repeated ack after the tag is reused
# ============================================================================
s/^\(  REPEAT_BEFORE_REUSE *: *\)true;/\1false;/

# ============================================================================
# model_msg_release_live_port.sed : message model, release of a live destination
# ============================================================================
s/^\(  RELEASE_DEAD_ONLY *: *\)true;/\1false;/

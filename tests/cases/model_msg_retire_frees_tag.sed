# ============================================================================
# model_msg_retire_frees_tag.sed : message model, retire returns the tag at once
# ============================================================================
s/^\(  RETIRE_HOLDS_TAG *: *\)true;/\1false;/

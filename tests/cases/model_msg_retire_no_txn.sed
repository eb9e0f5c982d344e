# ============================================================================
# model_msg_retire_no_txn.sed : message model, retire ignores the txn_id
# ============================================================================
s/^\(  RETIRE_CHECKS_TXN *: *\)true;/\1false;/

# ============================================================================
# model_pipe_dup_qualified.sed : pipeline model, duplicate test on the qualified clear
# ============================================================================
s/^  DUP_ON_GROUP    : true;/  DUP_ON_GROUP    : false;/

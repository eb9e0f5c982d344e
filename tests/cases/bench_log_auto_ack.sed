# ============================================================================
# bench_log_auto_ack.sed : log probe after traffic keeps automatic acks
# ============================================================================
# The probe tag is then acked in full and freed, so it is never logged.

/task automatic log_after_traffic/,/endtask/{
  /u_ack.auto_ack = 1'b0;/d
}

# ============================================================================
# bench_alloc_skip_short.sed : allocator chooses a bank just taken
# ============================================================================
# The bank skip is dropped from the choice and from the req_ready plan, so a
# bank that holds the only free tags can be chosen on every edge, also on the
# advertisement made in the cycle after its take.

s/assign recent   = reserved | reserve_q | reserve_qq;/assign recent   = '0;/
s/assign settled    = bank_has_free \& room_ahead \& ~reserved;/assign settled    = bank_has_free \& room_ahead;/

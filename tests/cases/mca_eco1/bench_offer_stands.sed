# ============================================================================
# bench_offer_stands.sed : log offer stands until the bank's next visit
# ============================================================================
# file: rtl/mca_bank_scrub.sv
# run: timeout
# says: stale offer: log after the clear
s/      expired_valid <= expired_now;/      expired_valid <= expired_now | (expired_valid \& ~visit);/

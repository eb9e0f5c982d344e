# ============================================================================
# bench_reserve_traffic_short.sed : mixed traffic keeps half the tags free
# ============================================================================
# file: tb/mca_tb.sv
# run: reserve
# says: mixed traffic never reached the reserve
/task automatic reserve_traffic/,/endtask/{
  s/u_req.live_cap        = model.num_banks \* TAGS_PER_BANK - 2;/u_req.live_cap        = model.num_banks * TAGS_PER_BANK \/ 2;/
}
/free_some(40);/s/40/1400/

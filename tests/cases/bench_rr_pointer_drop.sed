# ============================================================================
# bench_rr_pointer_drop.sed : crossbar pointer loses lanes after a wrap
# ============================================================================
# After a pick that wrapped to the lowest waiting lane, the lanes above it in
# its own group of four are left out of the round-robin pointer. The column's
# own pointer assertion goes too, as in a mutant, so that only the testbench
# can see the fault.

s/| |(slot_valid\[4\*(lane\/4) +: 4\] & 4'((1 << (lane % 4)) - 1));/| 1'b0;/
/pointer_follows_grant : assert property/,/round-robin pointer differs from the grant/d

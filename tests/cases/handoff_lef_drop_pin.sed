# ============================================================================
# handoff_lef_drop_pin.sed : one ack data pin taken out of the LEF
# ============================================================================
# Lane 13's parity bit loses its PIN, and the rest passes unchanged.

/^  PIN ack_data\[307\]$/,/^  END ack_data\[307\]$/d

# ============================================================================
# equiv_request_gate.sed : request-valid gate of the netlist inverted
# ============================================================================
# The first gate that reads req_valid swaps AND for OR (or NAND for NOR),
# keeping its drive and threshold voltage, and the rest passes unchanged.

/^  [A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
  :instance
  N
  /\n  );$/!b instance
  /\.[A-Z][A-Z0-9]*(req_valid)/{
    s/^  AND\([2-5]x\)/  OR\1/
    t rest
    s/^  OR\([2-5]x\)/  AND\1/
    t rest
    s/^  NAND\([2-5]x\)/  NOR\1/
    t rest
    s/^  NOR\([2-5]x\)/  NAND\1/
    t rest
  }
}
b

:rest
n
b rest

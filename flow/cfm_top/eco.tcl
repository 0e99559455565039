# ======================================================================
# eco.tcl
# Top timing ECO settings on the routed database
# ======================================================================

# Off until tried at the top: its hold misses come mostly from the skew
# of its gated clock subtrees, which delay cells would only cover
set eco_timing          0

# ============================================================================
# scan_swapped_order.sed: order file with two neighbouring flops swapped
# ============================================================================

# Positions 10 and 11 of chain 0 trade instances, as a walk that lost the
# order of one stitch would list them.
/^0 10 /{
  N
  s/^0 10 (\S+) (\S+)\n0 11 (\S+) (\S+)$/0 10 \3 \4\n0 11 \1 \2/
}

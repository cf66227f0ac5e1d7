# ============================================================================
# scan_broken_stitch.sed: netlist with one scan stitch dropped
# ============================================================================

# The first scan input in the netlist is left open, so one flop loses its
# chain neighbour.
0,/\.SI\([^)]*\)/s//.SI()/

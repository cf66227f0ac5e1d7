# ============================================================================
# floorplan_wrong_edge.tcl: bank pin plan with the feeds on the wrong edge
# ============================================================================

# Read after flow/wam_bank.tcl, so the placed bank no longer matches its plan.
set pin_groups {
  {left 36 125 M4 0.25 {feed_* wake_* occupancy* service_req}}
}

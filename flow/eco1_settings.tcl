# ============================================================================
# eco1_settings.tcl
# Settings of the plane mask change on the released layouts
# ============================================================================

# Legalizing moves only the new cells, at most this far in um
set eco1_max_move     20

# Repair of the changed nets only, below these extracted slacks in ps, in
# rounds on the extracted layout. Sign-off read hold 13.7 ps below the flow
# on a new scan link of revision A (status_hold[52] to its follower), so new
# nets get hold repair to 15 ps.
set eco1_setup_floor  3
set eco1_setup_margin 5
set eco1_hold_floor   12
set eco1_hold_margin  15
set eco1_rounds       3

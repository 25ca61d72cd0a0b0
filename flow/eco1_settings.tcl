# ============================================================================
# eco1_settings.tcl
# Settings of the plane mask change on the released layouts
# ============================================================================

# Legalizing moves only the new cells, at most this far in um
set eco1_max_move     20

# Repair of the changed nets only, below these extracted slacks in ps, in
# rounds on the extracted layout
set eco1_setup_floor  3
set eco1_setup_margin 5
set eco1_hold_floor   8
set eco1_hold_margin  8
set eco1_rounds       3

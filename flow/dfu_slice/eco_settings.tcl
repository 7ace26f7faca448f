# ============================================================================
# eco_settings.tcl : dfu_slice settings that only the ECO stage reads
# ============================================================================

# They stand apart from back_end.tcl, which every stage from the clock
# tree on reads, so that a change here reruns the ECO stage alone.

# Hold repair keeps the 5 ps of the tree's repair. A margin of 12 ps
# (K56) left hold at FF at -14.3 ps on 37 endpoints in sign-off, against
# -5.8 ps on 11 endpoints with 5 ps (K38; X58 and X51).
set eco_hold_margin 5

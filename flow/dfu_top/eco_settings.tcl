# ============================================================================
# eco_settings.tcl : dfu_top settings that only the ECO stage reads
# ============================================================================

# They stand apart from back_end.tcl, which every stage from the clock
# tree on reads, so that a change here reruns the ECO stage alone.

# Hold repair keeps 5 ps, as the tree's repair does
set eco_hold_margin 5

# ============================================================================
# timing_view.tcl : slow-corner timing view of the placed slice
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

# The view is written without a driver on the clock port, which the model
# would otherwise add to every arc
set ::timing_view 1
load_stage $out/3_place.odb
estimate_parasitics -placement
write_timing_model -library_name $design -cell_name $design $out/$design.lib

# ============================================================================
# floorplan_bad.tcl : placed slice with a turned SRAM, stray clock pin
# ============================================================================

# Builds a broken copy of the globally placed slice for the floorplan
# check, which must reject it: one image data SRAM is turned R90 onto its
# neighbour, and the clock pin moves to the lane edge.
read_db $::env(OUT)/3_1_global_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
place_pin -pin_name clk -layer M4 -location {0 10.0} -pin_size {0.240 0.024} -force_to_die_boundary

write_db $::env(OUT)/placed_bad.odb

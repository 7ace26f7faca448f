# ============================================================================
# route.tcl : global route, repair and antennas
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$design/back_end.tcl

set ::clock_tree_built 1
load_corners $out/4_cts.odb
set_clock_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow left after the congestion iterations goes on to the detailed
# router, and the summary below records it
tee -file $out/reports/5_1_grt_global_route.txt [list \
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $out/reports/5_1_grt_congestion.rpt]
estimate_parasitics -global_routing
report_corner_timing $out/reports/5_1_grt_before_repair_timing.txt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Setup, slews and loads were repaired after the tree. Here only hold is
# mended: repair_design on global-route parasitics ran 12 minutes on the
# slice without finishing. Hold repair is bounded too, and a level may
# leave it out, since what it leaves goes to the ECO stage on the routed
# database.
if {$hold_repair_iterations > 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_repair_iterations -verbose
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out/reports/5_1_grt_repair_congestion.rpt
  global_connect
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so violations are mended by layer jumpers
if {[check_antennas -report_file $out/reports/5_1_grt_antennas.txt]} {
  repair_antennas -jumper_only -iterations 3
  check_placement -verbose
}

estimate_parasitics -global_routing
report_corner_timing $out/reports/5_1_grt_timing.txt
report_cells $out/reports/5_1_grt_cells.txt
save_stage 5_1_grt

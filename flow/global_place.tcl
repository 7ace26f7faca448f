# ============================================================================
# global_place.tcl : global placement, timing-driven by default
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

load_stage $out/2_floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set timing_driven [expr {$::env(TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Buffers that timing-driven placement kept join the supplies here
global_connect

report_timing_summary $out/reports/3_1_global_place_timing.txt
save_stage 3_1_global_place

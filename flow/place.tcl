# ============================================================================
# place.tcl : repair and legalization after global placement
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

load_stage $out/3_1_global_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

# A buffer at every port that switches. buffer_ports passes over inputs
# under case analysis, so scan_en gets its buffer by name.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $port_driver -net scan_en \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Synthesis leaves one tie cell of each value for the whole level. The
# slice's tie-low net reached 353 loads across the slice, with 2.1 ns of
# slew at SS and nine router violations (runs E27 and X27), so each load
# gets a tie cell of its own beside it.
foreach tie [list $tie_low $tie_high] {
  set tie_cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
  set tie_library [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 0.5 $tie_library/[lindex $tie 0]/[lindex $tie 1]
}

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement

# Legalization moved the repaired cells and cost the slice 13 ps (run P15:
# -36.3 ps after repair, -49.2 ps legal), so sizing repairs once more on the
# legal placement, where it moves few cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Repair buffers join the supplies here
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_cells $out/reports/3_place_cells.txt
report_timing_summary $out/reports/3_place_timing.txt
save_stage 3_place

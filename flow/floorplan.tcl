# ============================================================================
# floorplan.tcl : netlist to floorplan with scan flops and grid
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/pins.tcl

read_physical
read_libraries
read_verilog $out/1_synth.v
link_design $design
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

puts "scan flops swapped: [swap_scan_flops scan_en]"

# ----------------------------------------------------------------------------
# Outline, macros, pins and power grid of the level
# ----------------------------------------------------------------------------

source $flow_dir/$design/floorplan.tcl

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

read_sdc constraints/$design\_func.sdc
source $platform_dir/setRC.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_cells $out/reports/2_floorplan_cells.txt
report_timing_summary $out/reports/2_floorplan_timing.txt
save_stage 2_floorplan

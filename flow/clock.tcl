# ============================================================================
# clock.tcl : scan chains, clock tree and repair at both corners
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan_chains.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/back_end.tcl

load_corners $out/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The level's own chains take the highest scan port bits; at the top the
# lower ones pass straight to the slices.
set first_chain [expr {[llength [port_bits scan_in*]] - $scan_chains}]
set stitched [stitch_scan_chains $scan_chains $first_chain $out/reports/scan_chains.txt]
puts "scan flops stitched: $stitched in $scan_chains chains"

# Port buffers of the chains and their wires to the strips. The SDC holds
# scan_en at 0, and repair passes over a constant net, so the case is
# lifted here to give scan_en's 11,000 loads a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_stage_sdc
detailed_placement -max_displacement $max_displacement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set_clock_wire_rc
estimate_parasitics -placement

# A generated clock (cfg_clk at the top) would get a tree of its own, not
# balanced against the registers of clk, which the tree delays to meet
# the slices' insertion: the first top missed hold by 781 ps between them.
# Without it the gate's output is a gated branch of clk and is balanced
# with the rest. The SDC brings it back once the tree is built.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# SRAM clock pins would get a macro tree of their own, clocked well before
# the registers, so they are taken off the clock for the build and hung
# on the register tree's nearest leaf afterwards
set macro_clocks [detach_macro_clocks $macros]

# The tree's root nets would get a double-spacing rule, with which repair
# after the tree stops in ODB-0445
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

attach_macro_clocks $macro_clocks
detailed_placement -max_displacement $max_displacement

# Each chain moves the shared tree above the others, and legalization
# moves the buffers, so the balance is measured and topped up once more
if {[llength $black_boxes]} {
  estimate_parasitics -placement
  balance_block_clocks $black_boxes $block_clock_buffer
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  balance_block_clocks $black_boxes $block_clock_buffer
  detailed_placement -max_displacement $max_displacement
}

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the
# clock is propagated, so the SDC is read again
set ::clock_tree_built 1
read_stage_sdc
estimate_parasitics -placement

# Routed wires came out slower than these estimates: the routed slice of
# run E29 had 470 pins over the slew limit at SS (up to 501 ps, against
# 320), at loads this repair had passed. It keeps a margin for that.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes $setup_repair_steps \
  -skip_buffering -skip_gate_cloning -skip_last_gasp -verbose

# With both corners loaded, a generated clock takes the slow corner's
# latency up to its gate at the fast corner too: cfg_clk's hold at the top
# reads -381 ps so, and -67 ps with the fast corner alone. Deleting the
# generated clock for the repair crashed the timer (ORD-2018) on the
# input delays that name it, so the repair is bounded instead.
set hold_limit [expr {[info exists cts_hold_iterations] ? [list -max_iterations $cts_hold_iterations] : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_limit -verbose

detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_cells $out/reports/4_cts_cells.txt
report_corner_timing $out/reports/4_cts_timing.txt
report_clock_arrivals $out/reports/4_cts_clock.txt
save_stage 4_cts

# ============================================================================
# back_end.tcl : dfu_top settings from the clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffers      {BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L

set setup_repair_steps 80
set hold_margin        5

# Hold repair after the tree is bounded, because on the first top it ran
# into the buffer limit (RSZ-0060) chasing misses of cfg_clk that only a
# session with both corners shows.
set cts_hold_iterations 1500

# Delay in front of each slice's clock pin, which balances the slices'
# flops against the top's registers
set block_clock_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M6 and M7 carry the traffic that crosses the slices and the spine
set route_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.20
  M6 0.15
  M7 0.15
}

# Hold repair on global-route parasitics is left to the ECO stage, as in
# the slice, because the top's global route also overflows. With the texel
# bus off the spine the first pass left 7,259 violations (run D40, against
# 18,737 in D30), so the router runs on to pass 16 as in the slice, and
# the ECO stage's route to the router's limit.
set hold_repair_iterations      0
set route_end_iterations        16
set eco_route_end_iterations    64
set route_congestion_iterations 10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Rows take the filler of their own threshold voltage
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

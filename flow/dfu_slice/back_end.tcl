# ============================================================================
# back_end.tcl : dfu_slice settings from the clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffers      {BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L

# Once the tree is built, the port budgets count from the registers' mean
# clock arrival, and every repair step then takes about 7 s on the slice,
# four times as long as with an ideal clock. With buffering and cloning,
# 44 endpoints were not done in 12 minutes; sizing alone took the worst
# path from -437 to -227 ps in the first 80 steps and then gained 0.05 ps
# a step. Setup repair after the tree therefore sizes and swaps cells on
# the worst path for 80 steps. Hold keeps 5 ps, because hold inside a
# partition reads worse in the flat design.
set setup_repair_steps 80
set hold_margin        5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back per layer in global routing. The SRAM cluster blocks
# M2 to M4 over 40% of the width, so every horizontal route that crosses
# it takes M2 or M4 south of the cluster, and those two keep the most.
set route_adjustments {
  M2 0.30
  M3 0.30
  M4 0.20
  M5 0.20
}

# Hold repair on global-route parasitics found 1,419 endpoints on the tall
# slice and gave no report of its first ten steps in 35 minutes, so the
# slice leaves hold to the ECO stage on the routed database.
set hold_repair_iterations 0

# Detailed routing stops after pass 16. Runs D27 and D29 reached 47 and 48
# violations there in about two hours, and D17 gained little from pass 17
# to pass 45. The ECO stage's route starts from what is left and stops
# after pass 16 as well: K38's route left 57 violations from pass 11 to
# pass 15 (against 65 in D38), in 2 hours 19 minutes on 3 threads.
set route_end_iterations     16
set eco_route_end_iterations 16

# Each congestion iteration of the slice took 45 s at first and 150 s by
# the tenth. Most of the overflow lies over the SRAM cluster, where M2 and
# M4 have no capacity, and more iterations cannot move it.
set route_congestion_iterations 5

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Rows take the filler of their own threshold voltage
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

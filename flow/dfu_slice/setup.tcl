# ============================================================================
# setup.tcl : dfu_slice settings by stage
# ============================================================================

set design      dfu_slice
set black_boxes {}
set macros      {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period 940

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is a 3:2 rectangle sized so that the synthesized cells and
# the macros fill 46% of the core. A fixed outline (width and height of the
# die in um) replaces the sizing once the slice is frozen.
set start_utilization 0.46
set aspect_ratio      1.5
set fixed_outline     {}
set core_margin       0.540

# Macro keep-out and the datapath channels that the pin edges face
set macro_halo        1.080
set channel_width     {14.040 12.096}

# Scan chains of the slice
set scan_chains 8

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M5
set clock_layers      M4-M5
set place_density     0.62

# Legalization moves a cell at most 27 um across and 27 um up or down
set max_displacement  {27 27}

# ============================================================================
# setup.tcl : dfu_top settings by stage
# ============================================================================

set design      dfu_top
set black_boxes {dfu_slice}
set macros      {fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Delay target of abc. It sees neither the SRAMs' 240 ps clock-to-output
# nor setup, uncertainty and wires, and at 940 ps it traded every path it
# thought short for area: the slice's floorplan slack went from -53 ps to
# +1 ps at 700 ps for 0.3% more area.
set synth_delay_target 700

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is the four slices, a spine and an east-west channel between
# them, and a north band that holds the staging macros (28 um tall, with
# a halo and a row of cells). A strip of rows on the west and east edges
# holds the lane ports' buffers.
set channel_width     12.000
set north_band_height 34.020
set die_margin        2.160
set lane_strip        4.320
set macro_halo        1.080

# Texel pins, and the rows of each texel stage under them, stand over the
# outer part of each column of slices, this far from the spine edge. Near
# the spine the bus met the neighbour links at the die centre. Within
# about 15 um of a lane strip the global router took the long wires off
# M7 into the strip's M3 and M5 (run Q39), where they failed slew.
set texel_near        102.500
set texel_far         136.000
set texel_stage_rows   22

# Drive of the long texel wires, which cross a slice with no row for a
# repeater and are kept from repair
set texel_driver      INVx8_ASAP7_75t_R

# Buffers at both ends of each link between slices
set link_driver       BUFx12f_ASAP7_75t_R
set link_receiver     BUFx4_ASAP7_75t_R

# Scan chains of the top's own flops
set scan_chains 6

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.55

# Legalization may move a cell up to 110 um across and 55 um up or down:
# buffers of the texel and L2 pins find their rows only in the spine and
# the north band.
set max_displacement  {110 55}

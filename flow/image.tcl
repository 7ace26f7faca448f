# ============================================================================
# image.tcl : picture of a placed level
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

read_db $out/3_place.odb

# Cells, macros and pins; the supply nets would hide them. Cells are drawn
# only at 0.25 um a pixel or finer.
save_image -resolution 0.22 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $out/place.png

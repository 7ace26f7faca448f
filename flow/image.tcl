# ============================================================================
# image.tcl : picture of a placed level
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

read_db $out/3_place.odb

# Cells, macros and pins; the supply nets would hide them
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $out/place.png

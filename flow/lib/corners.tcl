# ============================================================================
# corners.tcl : slow and fast corners from the clock tree on
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty, fast (FF, 0.77 V, 25 C) and typical (TT, 0.70 V) corners
# ----------------------------------------------------------------------------

# Repair and reports use slow and fast. The typical corner serves only the
# hand-off views, for sign-off's typical timing and power.
set corner_tags {slow _SS_ fast _FF_ typical _TT_}

# Liberty of one corner: the cells, the level's macros (typical only, so
# the same file at every corner) and the hardened blocks' views
proc corner_libs {corner} {
  set libs {}
  foreach lib $::slow_libs {
    lappend libs [string map [list _SS_ [dict get $::corner_tags $corner]] $lib]
  }
  foreach macro $::macros {
    lappend libs [macro_lib $macro]
  }
  foreach box $::black_boxes {
    lappend libs [block_view $box ${box}_$corner.lib]
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Both corners in one session, for repair: setup binds at the slow one and
# hold at the fast one
proc read_corner_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage database with its corners, the functional SDC and the clock
# tree, once it is built, propagated
proc load_corners {odb {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $odb
  read_stage_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc read_stage_sdc {} {
  read_sdc constraints/$::design\_func.sdc
}

# Clock nets are estimated on M5, the layer the tree is routed on, instead
# of the platform's average of all layers (51 ohm/um against 19)
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Reports by corner
# ----------------------------------------------------------------------------

proc report_corner_timing {file} {
  set stream [open $file w]
  puts $stream [format "%-8s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    puts $stream [format "%-8s %9.1f ps %11.1f ps %9.1f ps %11.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts $stream [format "%-22s %d" "failing setup ends" [sta::endpoint_violation_count max]]
  puts $stream [format "%-22s %d" "failing hold ends" [sta::endpoint_violation_count min]]
  close $stream
  report_checks -path_delay max -group_path_count 20 -format end > $file.setup_ends
  report_checks -path_delay min -group_path_count 20 -format end > $file.hold_ends
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $file.setup_paths
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $file.hold_paths
}

# ============================================================================
# common.tcl : procs shared by the openroad stages
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
set out $::env(OUT)
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow-corner Liberty of the cells, the level's macros and, at the top, the
# slice's timing model once the slice is placed
# Folder of a hardened block's views: the routed block's own, or another
# named by BLOCK_VIEWS, such as the views of its clock tree
proc block_view {box name} {
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    return $::env(BLOCK_VIEWS)/$name
  }
  return build/$box/$name
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  foreach macro $::macros {
    read_liberty [macro_lib $macro]
  }
  foreach box $::black_boxes {
    set view [block_view $box $box.lib]
    if {[file exists $view]} {
      read_liberty $view
    } else {
      puts "note: no timing view of $box yet, so paths through it are untimed"
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
  foreach box $::black_boxes {
    read_lef [block_view $box $box.lef]
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc constraints/$::design\_func.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::out/$name.odb
}

# Value of a pin tied to a constant cell
proc tie_value {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[$driver getInst] getMaster]
      if {[string match TIEHI* [$master getName]]} { return 1 }
      if {[string match TIELO* [$master getName]]} { return 0 }
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Standard cells by kind and threshold voltage, and areas in um2
proc cell_counts {} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 \
    physical 0 macros 0 LVT 0 RVT 0 SLVT 0 cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    } elseif {[string match DFF* $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag
    dict incr counts [dict get $::vt_names $tag]
  }
  return $counts
}

proc report_cells {file} {
  set counts [cell_counts]
  set cells [dict get $counts cells]
  set stream [open $file w]
  puts $stream [format "%-14s %10s" design $::design]
  dict for {key value} $counts {
    if {[string match *area $key]} {
      puts $stream [format "%-14s %10.1f" $key $value]
    } else {
      puts $stream [format "%-14s %10d" $key $value]
    }
  }
  foreach vt {LVT RVT SLVT} {
    set share [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]
    puts $stream [format "%-14s %9.1f%%" "$vt share" $share]
  }
  close $stream
  return $counts
}

proc report_timing_summary {file} {
  set stream [open $file w]
  puts $stream [format "%-22s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $stream [format "%-22s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $stream [format "%-22s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
  close $stream
  report_checks -path_delay max -group_path_count 20 -format end > $file.ends
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 > $file.paths
}

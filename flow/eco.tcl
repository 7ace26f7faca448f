# ============================================================================
# eco.tcl : design, setup and hold repair on the routed database
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$design/back_end.tcl

# ECO_CORNERS names the corners of the repair. A level whose divided
# clock reads false hold misses with both loaded repairs at the fast
# corner alone, and its slow setup is then judged from the reports.
set corners {slow fast}
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}
set ::clock_tree_built 1
load_corners $out/5_route.odb $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics extracted from this database in a session of their own,
# read before and after the SDC as in extract.tcl
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
read_stage_sdc
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}

report_corner_timing $out/reports/5_3_eco_repair_before.txt

# ----------------------------------------------------------------------------
# Repair log
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Threshold voltage variants of a cell share its outline and pins, so a
# swap among them leaves the cell and its wires where they are
proc vt_free {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}

# Cells added, resized and swapped in threshold voltage against the
# routed database
proc count_changes {} {
  set counts [dict create added 0 resized 0 swapped 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::masters $name]} {
      dict incr counts added
    } elseif {[dict get $::masters $name] ne $master} {
      if {[vt_free [dict get $::masters $name]] eq [vt_free $master]} {
        dict incr counts swapped
      } else {
        dict incr counts resized
      }
    }
  }
  return $counts
}

# One line per step, limits counted over the loaded corners
set repair_log [open $out/reports/5_3_eco_repairs.txt w]
puts $repair_log [format "%-14s %6s %6s %10s %12s %7s %10s %7s %6s %8s %8s %6s" \
  step slew cap "setup ps" "setup TNS ns" "setup" "hold ps" hold added resized "Vt swap" "s"]
set step_start [clock seconds]

proc log_step {step} {
  set changes [count_changes]
  set hold_corner [expr {[sta::find_scene fast] ne "NULL" ? "fast" : "slow"}]
  set setup_corner [expr {[sta::find_scene slow] ne "NULL" ? "slow" : "fast"}]
  puts $::repair_log [format "%-14s %6d %6d %10.1f %12.1f %7d %10.1f %7d %6d %8d %8d %6d" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -scene $setup_corner -max] \
    [expr {[sta::total_negative_slack -scene $setup_corner -max] / 1000.0}] \
    [sta::endpoint_violation_count max] \
    [sta::worst_slack -scene $hold_corner -min] \
    [sta::endpoint_violation_count min] \
    [dict get $changes added] [dict get $changes resized] [dict get $changes swapped] \
    [expr {[clock seconds] - $::step_start}]]
  flush $::repair_log
  set ::step_start [clock seconds]
}

log_step extracted

# ----------------------------------------------------------------------------
# Slew and load repair
# ----------------------------------------------------------------------------

# Each net that a repair changes is routed again for its parasitics. The
# level's global route overflows where no reroute can mend it, so
# congestion is allowed and its iterations are bounded as in route.tcl.
global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations

# Nets that repair_design changes are estimated from their Steiner trees,
# the rest keep the extracted parasitics. Without a source it times its
# new nets without wires, and with the global routes as source it stopped
# on RSZ-0074 (a net whose loaded route reaches one of its two pins).
est::set_parasitics_src placement

repair_design -verbose
log_step design

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The worst paths are load bound: two-drive buffers that each feed ten
# return-slot flops across the slice. Threshold swaps, sizing, pin swaps
# and load splitting serve them. Rebuffering builds its trees from the
# global routes and stopped on RSZ-0074 as repair_design did. Buffer
# removal and cloning would take out or copy routed cells. A pass costs
# about 2.6 s on the slice. Past its iteration bound the repair still
# gives every further endpoint one pass (4,763 on the slice), so it is
# also held to the worst 1 % of the failing endpoints.
set setup_sequence   vt_swap,sizeup,swap,split
set setup_endpoints  1
set setup_passes     10
set setup_iterations 100
repair_timing -setup -setup_margin 0 -sequence $setup_sequence -repair_tns $setup_endpoints \
  -max_passes $setup_passes -max_iterations $setup_iterations -skip_last_gasp -verbose
log_step setup

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The platform bars the delay cells (HB*xp67) with the other fractional
# drives. Hold repair takes the buffer with the most delay for its area,
# which is a delay cell, so they are freed for this step only. The
# repair adds no buffer where setup slack does not cover it.
# On the slice the repair stopped gaining after 451 buffers, with
# u_bank.fill_word[69]_reg/D left at -15.2 ps, and then went on adding
# buffers without moving the total, pass after pass, whatever its
# iteration bound. Its buffers are therefore bounded at 0.6 % of the
# slice's cells, about 590. The top's K53 took 463, 1.7 % of its cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_buffer_percent [dict get {dfu_slice 0.6 dfu_top 20} $design]
# Reaching the bound ends the repair with RSZ-0060, an error, and the
# stage goes on with the buffers placed so far.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
              -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its bound of $hold_buffer_percent % in buffers"
}
log_step hold

# ----------------------------------------------------------------------------
# Legalization and global route
# ----------------------------------------------------------------------------

# Only new and resized cells are legalized. Every other placed cell is
# locked meanwhile, so that no routed cell moves. A threshold voltage
# swap stays locked and keeps its wires.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]
      || [vt_free [dict get $masters $name]] ne [vt_free $master]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell are taken out, so that the
# detailed router routes those nets afresh on their new guides
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/reports/5_3_eco_congestion.rpt
global_connect
log_step legalized
close $repair_log
report_corner_timing $out/reports/5_3_eco_repair_after.txt
report_cells $out/reports/5_3_1_eco_grt_cells.txt
save_stage 5_3_1_eco_grt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set changes [count_changes]
set by_master [dict create]
foreach inst $changed {
  dict incr by_master [[$inst getMaster] getName]
}
set stream [open $out/reports/5_3_eco_cells.txt w]
puts $stream [format "%-28s %s" "repair corners" $corners]
puts $stream [format "%-28s %d" "cells added" [dict get $changes added]]
puts $stream [format "%-28s %d" "cells resized" [dict get $changes resized]]
puts $stream [format "%-28s %d" "threshold voltage swaps" [dict get $changes swapped]]
puts $stream [format "%-28s %d" "nets rerouted" [dict size $rerouted]]
dict for {master count} $by_master {
  puts $stream [format "  %-26s %d" $master $count]
}
close $stream

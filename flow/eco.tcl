# ============================================================================
# eco.tcl : design, setup and hold repair on the routed database
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$design/back_end.tcl
source $flow_dir/$design/eco_settings.tcl

# ECO_INPUT names the routed database and its parasitics, and ECO_STAGE
# the prefix of what the round writes: 5_3 for the first round on the
# detailed route, 5_4 for a second round on the first round's route.
set input 5_route
set stage 5_3
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}

# ECO_CORNERS names the corners of the repair. A level whose divided
# clock reads false hold misses with both loaded repairs at the fast
# corner alone, and its slow setup is then judged from the reports.
set corners {slow fast}
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}
set ::clock_tree_built 1
load_corners $out/$input.odb $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics extracted from this database in a session of their own,
# read before and after the SDC as in extract.tcl
foreach corner $corners {
  read_spef -corner $corner $out/$input.spef
}
read_stage_sdc
foreach corner $corners {
  read_spef -corner $corner $out/$input.spef
}

report_corner_timing $out/reports/${stage}_eco_repair_before.txt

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
# input database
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
set repair_log [open $out/reports/${stage}_eco_repairs.txt w]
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

# The repair leaves some endpoints short of hold (RSZ-0064), among them
# fill registers on fill_data whose setup at the slow corner has over
# 100 ps to spare (K56). Each such endpoint pin of a cell gets a delay
# cell of its own beside it, the smallest that brings its hold up to the
# margin, or else the largest that leaves the slow corner 25 ps of setup
# slack for the new wires. A pin that no delay cell serves is left and
# listed. Both corners must be loaded.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delay_log [open $out/reports/${stage}_eco_delay_cells.txt w]
puts $delay_log [format "%-60s %9s %9s %9s %9s %s" pin "hold ps" "setup ps" "hold now" "setup now" cell]

proc pin_slack {pin scene min_max} {
  set ends [find_timing_paths -to $pin -path_delay $min_max -scenes $scene]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

if {[sta::find_scene fast] ne "NULL" && [sta::find_scene slow] ne "NULL"} {
  set short_ends [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$eco_hold_margin * 1.0}] \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set pins {}
  foreach path_end $short_ends {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set count 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set hold_before [pin_slack $pin fast min]
    set setup_before [pin_slack $pin slow max]
    set setup_floor 25.0
    if {$hold_before >= $eco_hold_margin || $setup_before < $setup_floor} {
      puts $delay_log [format "%-60s %9.1f %9.1f %9s %9s %s" $name $hold_before $setup_before - - "none (setup)"]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    incr count
    set buffer [format "eco_delay_%s_%d" $stage $count]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    # The tool may number the names it is given, so the cell and net are
    # found from the pin
    set new_net [get_full_name [get_nets -of_objects $pin]]
    set driver [get_pins -of_objects [get_nets $new_net] -filter "direction==output"]
    set buffer [get_full_name [get_cells -of_objects $driver]]
    if {$new_net eq $net_name || ![string match eco_delay_* $buffer]} {
      error "delay cell at $name was not inserted"
    }
    set kept ""
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      set hold_now [pin_slack $pin fast min]
      set setup_now [pin_slack $pin slow max]
      if {$setup_now < $setup_floor} {
        break
      }
      set kept $cell
      if {$hold_now >= $eco_hold_margin} {
        break
      }
    }
    if {$kept eq ""} {
      # Not even the smallest delay cell leaves the setup: the pin goes
      # back to its net, and the cell and its net are deleted
      disconnect_pin $new_net $name
      disconnect_pin $net_name $buffer/A
      disconnect_pin $new_net $buffer/Y
      delete_instance $buffer
      delete_net $new_net
      connect_pin $net_name $name
      set hold_now [pin_slack $pin fast min]
      set setup_now [pin_slack $pin slow max]
      set kept "none (removed)"
    } else {
      replace_cell $buffer $kept
      set hold_now [pin_slack $pin fast min]
      set setup_now [pin_slack $pin slow max]
    }
    puts $delay_log [format "%-60s %9.1f %9.1f %9.1f %9.1f %s" $name $hold_before $setup_before \
                       $hold_now $setup_now $kept]
  }
}
close $delay_log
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
  -congestion_report_file $out/reports/${stage}_eco_congestion.rpt
global_connect
log_step legalized
close $repair_log
report_corner_timing $out/reports/${stage}_eco_repair_after.txt
report_cells $out/reports/${stage}_1_eco_grt_cells.txt
save_stage ${stage}_1_eco_grt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set changes [count_changes]
set by_master [dict create]
foreach inst $changed {
  dict incr by_master [[$inst getMaster] getName]
}
set stream [open $out/reports/${stage}_eco_cells.txt w]
puts $stream [format "%-28s %s" "repair corners" $corners]
puts $stream [format "%-28s %d" "cells added" [dict get $changes added]]
puts $stream [format "%-28s %d" "cells resized" [dict get $changes resized]]
puts $stream [format "%-28s %d" "threshold voltage swaps" [dict get $changes swapped]]
puts $stream [format "%-28s %d" "nets rerouted" [dict size $rerouted]]
dict for {master count} $by_master {
  puts $stream [format "  %-26s %d" $master $count]
}
close $stream

# ============================================================================
# eco_paths.tcl : setup repairs judged on the routed wires of a round
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$design/back_end.tcl
source $flow_dir/$design/eco_settings.tcl

# This step is the third ECO round's repair (ECO_STAGE 5_5), on the second
# round's routed database and its extraction (ECO_INPUT 5_4_eco). The
# earlier rounds repaired setup on wires estimated from Steiner trees, and
# each route took the worst paths back: K63's repair read -132.3 ps and
# its route -193.3 ps. Here each repair is judged with the extracted
# parasitics of every net that it does not change. In order:
#
# - Slews: each net over the slew limit has its loads split into groups,
#   each with a buffer of its own.
# - Delay cells: a hold delay cell on a path worse than eco_path_floor
#   gets the smallest delay cell that still keeps hold at both corners
#   above the margin on every path through it.
# - Repeaters: on a path worse than eco_path_floor, a load more than
#   eco_repeater_distance from its driver gets a repeater halfway along,
#   for it and the loads of the same net near it. A repeater is kept
#   where the endpoint gains eco_repeater_gain on the new nets' estimates
#   and the level's worst hold slack at either corner stays above the
#   margin or, where it is below, gets no worse.
# - Threshold voltage: each cell of a failing path's data part that is
#   not SLVT becomes SLVT, from the worst endpoint on, while the level
#   stays within its SLVT share. A swap keeps the cell's outline, pins
#   and wires, so the extraction still holds for it. A path's pins begin
#   at the clock port when a register launches it, so the clock buffers
#   on the launching branch are swapped as well (131 of 2,628 in K64,
#   which brought the flops' mean arrival 20 ps earlier). Swaps on a path
#   that then misses hold at either corner by more than before are
#   undone, as are those on the worst setup path while it is worse than
#   before the swaps.
#
# New and resized cells are legalized with every other cell locked, and
# their nets are routed globally; the swapped cells keep their wires.
# Paths worse than the floor get the delay cell and repeater repairs. A
# load farther than the distance from its driver gets a repeater for
# itself and the loads within reach of it, kept where the endpoint gains
# at least the gain, and each endpoint gets at most that many turns of
# it. Swaps stop at the share of cells in SLVT, below the
# requirements' 28 %. A net over the slew limit is split into groups of
# at most eco_slew_group loads.
set eco_path_floor        -100.0
set eco_repeater_distance 50.0
set eco_repeater_reach    15.0
set eco_repeater_gain     5.0
set eco_repeater_turns    4
set eco_slvt_share        20.0
set eco_slew_group        16

set stage $::env(ECO_STAGE)
set input $::env(ECO_INPUT)
set ::clock_tree_built 1
load_corners $out/$input.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/$input.spef
}
read_stage_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/$input.spef
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_corner_timing $out/reports/${stage}_eco_paths_before.txt

global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
est::set_parasitics_src placement

set log [open $out/reports/${stage}_eco_paths.txt w]
proc log_line {text} {
  puts $::log $text
  flush $::log
}
# Worst and total slack after a step; the endpoint counts, which take
# minutes a call on the slice, only where asked for
proc log_totals {step {counts 0}} {
  set line [format "%-22s setup %8.1f ps  TNS %10.1f ns   hold %6.1f ps" $step \
              [sta::worst_slack -scene slow -max] [expr {[sta::total_negative_slack -scene slow -max] / 1000.0}] \
              [expr {min([sta::worst_slack -scene fast -min], [sta::worst_slack -scene slow -min])}]]
  if {$counts} {
    append line [format "   %d setup and %d hold endpoints fail" [sta::endpoint_violation_count max] \
                   [sta::endpoint_violation_count min]]
  }
  log_line $line
}
# Worst slack of the paths through a pin: setup at the slow corner, hold
# at either corner
proc setup_at {pin} {
  return [get_property $pin slack_max]
}
proc hold_at {pin} {
  return [get_property $pin slack_min]
}
# Worst hold slack of the level at either corner. A repeater takes a load
# off its driver, which speeds up the paths to the loads it leaves too.
proc worst_hold {} {
  return [expr {min([sta::worst_slack -scene fast -min], [sta::worst_slack -scene slow -min])}]
}
proc inst_xy {inst} {
  set location [$inst getLocation]
  return [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# Cells of a path's data part, in path order, without its start and end
# registers, latches and clock gates (the kit's DFF, SDF, DHL, DLL and ICG)
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}
proc slvt_of {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  set target ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  return $target
}

log_totals extracted 1

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

# After K63's route, 111 load pins stood over the 320 ps limit at the slow
# corner, on four nets of 24 to 64 loads whose drivers were already a
# BUFx12f or a BUFx16f: the loads lie spread over 25 to 100 um. Each such
# net's loads are split along the longer side of their spread into groups
# of at most eco_slew_group, and each group gets a BUFx12f of its own at
# its centre, which the net's driver then drives.
set slew_report $out/reports/${stage}_eco_paths_slews.txt
report_check_types -max_slew -violators > $slew_report
set stream [open $slew_report]
set slew_text [read $stream]
close $stream
set slew_nets [dict create]
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+320\.00\s+\S+\s+-\S+ \(VIOLATED\)} $slew_text] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "slew report names $pin_name, which is not a cell pin"
  }
  dict incr slew_nets [get_full_name [get_nets -of_objects $pin]]
}
if {[regexp -all -line {\(VIOLATED\)} $slew_text] != [tcl::mathop::+ 0 {*}[dict values $slew_nets]]} {
  error "slew report lines not all read"
}
log_line ""
log_line [format "%-36s %5s %5s %7s %s" "net over the slew limit" pins loads groups "buffers"]
set count 0
dict for {net_name pins} $slew_nets {
  set net [get_nets $net_name]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set xs [lmap load $loads {lindex [pin_xy $load] 0}]
  set ys [lmap load $loads {lindex [pin_xy $load] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lsort -real -index 1 [lmap load $loads {list [get_full_name $load] [lindex [pin_xy $load] $axis]}]]
  set groups [expr {int(ceil(double([llength $ordered]) / $eco_slew_group))}]
  set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
  set names {}
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lmap item [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $item 0}]
    set sum_x 0.0
    set sum_y 0.0
    foreach name $group {
      lassign [pin_xy [get_pins $name]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    incr count
    set buffer eco_split_${stage}_$count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $group] -location $centre \
      -buffer_name $buffer -net_name ${buffer}_net
    set made [get_full_name [get_cells -of_objects [get_pins -of_objects \
                [get_nets -of_objects [get_pins [lindex $group 0]]] -filter "direction==output"]]]
    if {![string match eco_split_* $made]} {
      error "no buffer was inserted for the loads of $net_name"
    }
    lappend names $made
  }
  log_line [format "%-36s %5d %5d %7d %s" $net_name $pins [llength $loads] $groups [join $names " "]]
}
log_line [format "slew pins over the limit after the split: %d" [sta::max_slew_violation_count]]
log_totals slews

# ----------------------------------------------------------------------------
# Delay cells on the worst paths
# ----------------------------------------------------------------------------

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
log_line ""
log_line [format "%-40s %-22s %9s %9s %-22s %9s %9s" "delay cell" before "setup ps" "hold ps" after "setup ps" "hold ps"]
set worst_ends [find_timing_paths -path_delay max -scenes slow -slack_max $eco_path_floor \
                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
# A change to the netlist ends the paths found before it, so each path's
# endpoint and cells are read first
set work {}
foreach path_end $worst_ends {
  lappend work [get_full_name [$path_end pin]] [path_cells $path_end]
}
set trimmed {}
foreach {end_name names} $work {
  set end_pin [get_pins $end_name]
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    if {![string match HB*xp67_* $master] || $name in $trimmed} {
      continue
    }
    lappend trimmed $name
    set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set setup_before [setup_at $end_pin]
    set hold_before [hold_at $output]
    set kept $master
    foreach cell $delay_cells {
      if {$cell eq $master} {
        break
      }
      replace_cell $name $cell
      if {[hold_at $output] >= $eco_hold_margin} {
        set kept $cell
        break
      }
    }
    replace_cell $name $kept
    log_line [format "%-40s %-22s %9.1f %9.1f %-22s %9.1f %9.1f" $name $master $setup_before $hold_before \
                $kept [setup_at $end_pin] [hold_at $output]]
  }
}
log_totals "delay cells"

# ----------------------------------------------------------------------------
# Repeaters on the worst paths
# ----------------------------------------------------------------------------

set repeater_cells {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
log_line ""
log_line [format "%-56s %7s %9s %9s %s" "far load" "um" "before ps" "after ps" kept]
set count 0
set worst_ends [find_timing_paths -path_delay max -scenes slow -slack_max $eco_path_floor \
                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
set end_names [lmap path_end $worst_ends {get_full_name [$path_end pin]}]
# Loads already looked at, so that each is tried once
set tried [dict create]
foreach end_name $end_names {
  set end_pin [get_pins $end_name]
  # A path's pins run from its endpoint back to its startpoint. Each turn
  # reads the path afresh and tries its first long wire not yet tried,
  # from the startpoint on.
  for {set turn 0} {$turn < $eco_repeater_turns} {incr turn} {
    set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -scenes slow] 0]
    set pins [lreverse [[$path_end path] pins]]
    set found ""
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set driver [lindex $pins [expr {$i - 1}]]
      set pin [lindex $pins $i]
      if {[$pin is_top_level_port] || [$driver is_top_level_port]
          || [get_property $pin direction] ne "input" || [get_property $driver direction] ne "output"
          || [dict exists $tried [get_full_name $pin]]} {
        continue
      }
      if {[distance [pin_xy $driver] [pin_xy $pin]] >= $eco_repeater_distance} {
        set found [list $driver $pin]
        break
      }
    }
    if {$found eq ""} {
      break
    }
    lassign $found driver pin
    dict set tried [get_full_name $pin] 1
    set far [distance [pin_xy $driver] [pin_xy $pin]]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    # The far load and the loads of the net near it
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[distance [pin_xy $load] [pin_xy $pin]] <= $eco_repeater_reach} {
        lappend loads $load
      }
    }
    set a [pin_xy $driver]
    set b [pin_xy $pin]
    set middle [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
    set before [setup_at $end_pin]
    set hold_before [worst_hold]
    incr count
    set buffer eco_repeater_${stage}_$count
    insert_buffer -buffer_cell [lindex $repeater_cells 0] -load_pins $loads -location $middle \
      -buffer_name $buffer -net_name ${buffer}_net
    set new_net [get_full_name [get_nets -of_objects $pin]]
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $new_net] \
                                                        -filter "direction==output"]]]
    if {$new_net eq $net_name || ![string match eco_repeater_* $buffer]} {
      error "repeater for [get_full_name $pin] was not inserted"
    }
    set best [setup_at $end_pin]
    set best_cell [lindex $repeater_cells 0]
    foreach cell [lrange $repeater_cells 1 end] {
      replace_cell $buffer $cell
      set now [setup_at $end_pin]
      if {$now > $best} {
        set best $now
        set best_cell $cell
      }
    }
    replace_cell $buffer $best_cell
    set hold_now [worst_hold]
    # A repeater taken out leaves its net whole again, but timed on the
    # estimate from then on, as its wires are kept for the route
    if {$best - $before < $eco_repeater_gain || $hold_now < min($hold_before, $eco_hold_margin)} {
      set load_names [lmap load $loads {get_full_name $load}]
      foreach load $load_names {
        disconnect_pin $new_net $load
      }
      disconnect_pin $net_name $buffer/A
      disconnect_pin $new_net $buffer/Y
      delete_instance $buffer
      delete_net $new_net
      foreach load $load_names {
        connect_pin $net_name $load
      }
      set kept "none (removed)"
      set best [setup_at $end_pin]
    } else {
      set kept "$best_cell for [llength $loads] loads"
    }
    log_line [format "%-56s %7.1f %9.1f %9.1f %s" [get_full_name $pin] $far $before $best $kept]
  }
}
log_totals repeaters

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_bound [expr {int($cell_count * $eco_slvt_share / 100.0)}]
set swapped [dict create]
set setup_before_swaps [sta::worst_slack -scene slow -max]
set hold_before_swaps [worst_hold]
set failing {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  lappend failing [path_cells $path_end]
}
foreach names $failing {
  foreach name $names {
    if {$slvt_count >= $slvt_bound} {
      break
    }
    if {[dict exists $swapped $name]} {
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    set target [slvt_of $master]
    if {$target eq ""} {
      continue
    }
    replace_cell $name $target
    dict set swapped $name $master
    incr slvt_count
  }
}
log_line ""
log_line [format "threshold voltage swaps: %d, SLVT %d of %d cells (bound %d)" \
            [dict size $swapped] $slvt_count $cell_count $slvt_bound]
log_totals "swaps"

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $out/reports/${stage}_eco_paths_swaps.txt

# Swaps are undone on every path that misses hold at either corner by more
# than the level did before them (or than the margin, if that is lower),
# and on the worst setup path while it is worse than before them, until
# neither holds
proc undo_swaps {path_ends} {
  set names {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set reverted 0
  foreach name [lsort -unique $names] {
    if {[dict exists $::swapped $name]} {
      replace_cell $name [dict get $::swapped $name]
      dict unset ::swapped $name
      incr reverted
    }
  }
  return $reverted
}
set hold_floor [expr {min($eco_hold_margin, $hold_before_swaps)}]
set undone 0
for {set round 1} {$round <= 20} {incr round} {
  set short {}
  foreach scene {fast slow} {
    lappend short {*}[find_timing_paths -path_delay min -scenes $scene -slack_max $hold_floor \
                        -group_path_count 100000 -endpoint_path_count 1]
  }
  set reverted [undo_swaps $short]
  if {[sta::worst_slack -scene slow -max] < $setup_before_swaps} {
    incr reverted [undo_swaps [find_timing_paths -path_delay max -scenes slow -group_path_count 1]]
  }
  incr undone $reverted
  log_line [format "round %d: %d swaps undone" $round $reverted]
  if {$reverted == 0} {
    break
  }
}
log_line [format "swaps undone: %d, kept %d" $undone [dict size $swapped]]
log_totals "hold kept"

# ----------------------------------------------------------------------------
# Legalization and global route
# ----------------------------------------------------------------------------

proc vt_free {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] || [vt_free [dict get $masters $name]] ne [vt_free $master]} {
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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
global_connect
log_line ""
log_line [format "cells added or resized: %d" [llength $changed]]
log_totals legalized 1
close $log
report_corner_timing $out/reports/${stage}_eco_paths_after.txt
report_cells $out/reports/${stage}_1_eco_grt_cells.txt
save_stage ${stage}_1_eco_grt

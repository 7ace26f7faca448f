# ============================================================================
# eco_routed.tcl : slew and clock gate repairs judged on routed wires
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$design/back_end.tcl
source $flow_dir/$design/eco_settings.tcl

# The first ECO round's repair times each net it changes from its Steiner
# tree, and the routed wires of those nets come out longer. After K62's
# route 210 load pins stood over the 320 ps slew limit at the slow corner
# (up to 458 ps), on a few nets of placement buffers with many loads that
# repair_design, on the same estimates, took as within the limit; and
# the path into lane 1's descriptor gate, which the repair read at
# -132.0 ps, read -195.0 ps.
#
# Slews: each net with a load over the limit in the first round's
# extraction gets a strong driver: a buffer below x12 becomes a BUFx12f,
# one below x16 a BUFx16f, an inverter below x13 an INVx13, and any other
# driver gets a BUFx12f beside it for all its loads.
#
# Gates: the slice's worst setup paths end at clock gate enables. A gate is
# clocked about 200 ps before the flops' mean arrival, and some enables
# are one load of a buffer that drives a cluster of logic far away:
# lane 1's descriptor gate stands 130 um from the BUFx10 that drives it
# and ten other loads, and its enable reads a 226 ps slew, which takes
# 103 ps of setup time (K62's route, -195.0 ps). The first ECO round's
# repair times a net it changed from its Steiner tree, read that path at
# -132.0 ps, and its route took it back to -195.0 ps.
#
# This step runs in a second ECO round after its repair (eco.tcl), on
# ${ECO_STAGE}_1_eco_grt, with the first round's extracted parasitics for
# every net the repair left. Each failing gate enable at the slow corner
# gets a buffer of its own beside the gate, which gives the gate a sharp
# enable and its setup time back; a buffer that gains less than 5 ps, or
# costs hold below the margin, is taken out again. (A buffer halfway
# along the wire could not be judged here: a cell moved after insertion
# keeps its first parasitic estimate.) New cells are legalized with every
# other cell locked, and their nets are routed globally.
set stage $::env(ECO_STAGE)
set input $::env(ECO_INPUT)
set ::clock_tree_built 1
load_corners $out/${stage}_1_eco_grt.odb {slow fast}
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

global_route -start_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set slew_report $out/reports/${stage}_eco_routed_slews.txt
report_check_types -max_slew -violators > $slew_report
set stream [open $slew_report]
set slew_text [read $stream]
close $stream
set slew_nets [dict create]
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+320\.00\s+\S+\s+-\S+ \(VIOLATED\)} $slew_text] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set net [get_nets -quiet $pin_name]
    if {$net eq ""} {
      error "slew report names $pin_name, which is neither a pin nor a port"
    }
  } else {
    set net [get_nets -of_objects $pin]
  }
  dict incr slew_nets [get_full_name $net]
}
if {[regexp -all -line {\(VIOLATED\)} $slew_text] != [tcl::mathop::+ 0 {*}[dict values $slew_nets]]} {
  error "slew report lines not all read"
}
set log [open $out/reports/${stage}_eco_routed.txt w]
puts $log [format "%-44s %6s %-28s %s" "net over the slew limit" pins driver "now"]
set count 0
dict for {net_name pins} $slew_nets {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts $log [format "%-44s %6d %-28s %s" $net_name $pins "port" "left"]
    continue
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set strong ""
  set drive 0
  regexp {^(BUF|INV)x(\d+)} $master -> kind drive
  if {[string match BUF* $master]} {
    set strong [expr {$drive < 12 ? "BUFx12f_ASAP7_75t_SL" : ($drive < 16 ? "BUFx16f_ASAP7_75t_SL" : "")}]
  } elseif {[string match INV* $master]} {
    set strong [expr {$drive < 13 ? "INVx13_ASAP7_75t_SL" : ""}]
  }
  if {$strong ne ""} {
    replace_cell $cell_name $strong
    puts $log [format "%-44s %6d %-28s %s" $net_name $pins $master $strong]
  } elseif {![regexp {^(BUF|INV)} $master]} {
    incr count
    set db_driver [sta::sta_to_db_inst $cell]
    set location [$db_driver getLocation]
    set xy [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $net_name] -location $xy \
      -buffer_name eco_slew_${stage}_$count -net_name eco_slew_${stage}_${count}_net
    puts $log [format "%-44s %6d %-28s %s" $net_name $pins $master "BUFx12f_ASAP7_75t_SL after it"]
  } else {
    puts $log [format "%-44s %6d %-28s %s" $net_name $pins $master "left (strongest already)"]
  }
}
puts $log ""

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

set gate_buffer BUFx4f_ASAP7_75t_SL
set gain_floor 5.0

proc setup_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {[llength $ends] == 0} {
    error "no setup path to [get_full_name $pin]"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc hold_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -scenes fast]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc inst_xy {inst} {
  set location [$inst getLocation]
  return [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

puts $log [format "%-56s %9s %9s %s" "gate enable" "before ps" "after ps" kept]

set enables {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 2000 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "ENA"} {
    lappend enables [get_full_name $pin]
  }
}

set count 0
foreach name $enables {
  set pin [get_pins $name]
  set before [setup_slack $pin]
  set hold_before [hold_slack $pin]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts $log [format "%-56s %9.1f %9s %s" $name $before - "none (no cell driver)"]
    continue
  }
  set gate_xy [inst_xy [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  incr count
  set buffer eco_gate_${stage}_$count
  insert_buffer -buffer_cell $gate_buffer -load_pins $pin -location $gate_xy \
    -buffer_name $buffer -net_name ${buffer}_net
  set new_net [get_full_name [get_nets -of_objects $pin]]
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $new_net] \
                                                      -filter "direction==output"]]]
  if {$new_net eq $net_name || ![string match eco_gate_* $buffer]} {
    error "buffer at $name was not inserted"
  }
  set best [setup_slack $pin]
  if {$best - $before < $gain_floor || [hold_slack $pin] < min($hold_before, $eco_hold_margin)} {
    disconnect_pin $new_net $name
    disconnect_pin $net_name $buffer/A
    disconnect_pin $new_net $buffer/Y
    delete_instance $buffer
    delete_net $new_net
    connect_pin $net_name $name
    set kept "none (removed)"
  } else {
    set kept $gate_buffer
  }
  puts $log [format "%-56s %9.1f %9.1f %s" $name $before $best $kept]
}
close $log

# New and resized cells are legalized with every other cell locked, and
# every net on them loses its wires and is routed globally
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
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
report_corner_timing $out/reports/${stage}_eco_routed_after.txt
save_stage ${stage}_1_eco_grt

# ============================================================================
# port_registers.tcl : dfu_top port registers moved to leaves nearer the mean
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/$design/back_end.tcl

# This step follows the top's clock tree stage (clock.tcl) on 4_cts. Sign-off
# holds each port register's clock arrival within 47 ps of the port
# registers' mean at every corner, and X60 found texel_out_valid_reg 141 ps
# late at the slow corner, at the far east end of a branch of the tree.
# The tree builder balances its leaves coarsely: on E58's tree 15 port
# registers stood more than 30 ps from the mean at the slow corner on the
# placement's estimates.
# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Net at the root of a clock net's branch: up through clock buffers and
# inverters to the clock port's net or a clock gate's output
proc clock_root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# Sign-off holds each port register's clock arrival within a limit of the
# port registers' mean. The tree builder balances leaves coarsely, and at
# the top a register at the far end of a branch (texel_out_valid_reg at
# the channel's east end, 141 ps late in X60) falls outside it. Each port
# register more than `spread` ps from the mean at the slow corner moves to
# the leaf net of the same branch root, with its driver within `reach` um
# and fewer than `fanout` sinks, whose sinks' mean arrival lies nearest
# the mean, where that gains at least 10 ps. Returns the moves as lines.
proc balance_port_registers {spread reach fanout} {
  set block [ord::get_db_block]
  sta::worst_slack -max
  set registers [dict create]
  # The registers at the ends of the paths from the inputs, and at the
  # starts of the worst paths to the outputs (a path's pins run from its
  # end back to its start)
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [lindex [[$path_end path] pins] end]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match SDF* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set sum 0.0
  dict for {name _} $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  set mean [expr {$sum / max(1, [dict size $registers])}]

  # Leaf nets: their root, driver place, sinks and the sinks' mean arrival
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set id [$net getName]
    if {![dict exists $leaves $id]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      dict set leaves $id [dict create leaf_net $net leaf_root [[clock_root_of $net] getName] \
                             leaf_place [iterm_centre $driver] leaf_sinks 0 leaf_sum 0.0]
    }
    dict with leaves $id {
      incr leaf_sinks
      set leaf_sum [expr {$leaf_sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
  }

  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set moves {}
  dict for {name _} $registers {
    set pin [get_pins $name/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= $spread} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set iterm [$inst findITerm CLK]
    set own [[$iterm getNet] getName]
    set root [dict get $leaves $own leaf_root]
    lassign [iterm_centre $iterm] x y
    set best ""
    set best_gap [expr {abs($arrival - $mean) - 10.0}]
    dict for {id leaf} $leaves {
      if {$id eq $own || [dict get $leaf leaf_root] ne $root || [dict get $leaf leaf_sinks] >= $fanout} {
        continue
      }
      lassign [dict get $leaf leaf_place] leaf_x leaf_y
      if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($micron) > $reach} {
        continue
      }
      set gap [expr {abs([dict get $leaf leaf_sum] / [dict get $leaf leaf_sinks] - $mean)}]
      if {$gap < $best_gap} {
        set best $id
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      lappend moves [format "%-40s %7.1f ps from the mean, no leaf nearer" $name [expr {$arrival - $mean}]]
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $leaves $best leaf_net]
    dict with leaves $best {
      incr leaf_sinks
    }
    lappend moves [format "%-40s %7.1f ps from the mean, %s to %s (sinks %.1f ps from it)" $name \
                     [expr {$arrival - $mean}] $own $best $best_gap]
  }
  return [linsert $moves 0 [format "port registers %d, mean arrival %.1f ps" [dict size $registers] $mean]]
}

set ::clock_tree_built 1
load_corners $out/4_cts.odb slow
set_clock_wire_rc
estimate_parasitics -placement
set moves [balance_port_registers $port_register_spread $port_register_reach $port_register_fanout]
estimate_parasitics -placement
set left [balance_port_registers $port_register_spread $port_register_reach 0]
set stream [open $out/reports/4_cts_ports.txt w]
puts $stream "moved:"
puts $stream [join $moves \n]
puts $stream ""
puts $stream "left, after the moves:"
puts $stream [join $left \n]
close $stream
report_clock_arrivals $out/reports/4_cts_clock.txt
save_stage 4_cts

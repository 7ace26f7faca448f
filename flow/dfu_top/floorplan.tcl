# ============================================================================
# floorplan.tcl : dfu_top slices, spine, north band, pins and mesh
# ============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::micron}]
}

# The largest value at or below 'value' that lies 'offset' past a multiple
# of 'pitch'
proc align_down {value pitch offset} {
  return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

# ----------------------------------------------------------------------------
# Slices and outline
# ----------------------------------------------------------------------------

# Each slice is found by the index tied to its pins. Slice 0 is north-west,
# 1 south-west, 2 north-east and 3 south-east, each mirrored so that its
# spine and channel edges face its neighbours and the four clock pins meet
# at the centre.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfu_slice"} {
    set index [expr {2 * [tie_value [$inst findITerm {slice_index[1]}]] \
      + [tie_value [$inst findITerm {slice_index[0]}]]}]
    dict set slices $index $inst
  }
}
if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
  error "dfu_top needs four slices tied to indices 0 to 3"
}
set slice_master [[ord::get_db] findMaster dfu_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Slice pins sit on the slice's M4 and M5 tracks (0.012 past a multiple of
# 0.048 um). A mirrored copy keeps them on the top's tracks only if its
# origin lies 0.024 past a multiple, an upright one at a multiple, so the
# spine and channel are trimmed below 12 um to get there.
set west_x  [expr {$die_margin + $lane_strip}]
set south_y [align_down [expr {$die_margin + 0.024}] 0.048 0.024]
set east_x  [align_down [expr {$west_x + $slice_width + $channel_width}] 0.048 0.024]
set north_y [align_down [expr {$south_y + $slice_height + $channel_width}] 0.048 0.0]
set spine_width   [expr {$east_x - $west_x - $slice_width}]
set channel_height [expr {$north_y - $south_y - $slice_height}]

set die_width [expr {$east_x + $slice_width + $lane_strip + $die_margin}]
set die_height [expr {$north_y + $slice_height + $north_band_height}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
set core_margin 0.540
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site $site_name \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "top outline %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $spine_width $channel_height]

set placement [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $west_x $south_y MX] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x $south_y R180]]
dict for {index inst} $slices {
  lassign [dict get $placement $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set spine_centre [expr {$west_x + $slice_width + $spine_width / 2}]

# ----------------------------------------------------------------------------
# Staging macros in the north band
# ----------------------------------------------------------------------------

# The two staging macros stand against the north edge either side of the
# spine, pin edges facing each other across a channel that holds the
# staging logic between the L2 pins and the slices' fill ports.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend staging $inst
  }
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
if {[llength $staging] != 2} {
  error "dfu_top needs two staging macros"
}
set staging_channel 10.044
set macro_width [um [[[lindex $staging 0] getMaster] getWidth]]
set macro_height [um [[[lindex $staging 0] getMaster] getHeight]]
set macro_y [expr {$die_height - $core_margin - $macro_height}]
set left_x [expr {$spine_centre - $staging_channel / 2 - $macro_width}]
set right_x [expr {$spine_centre + $staging_channel / 2}]
place_macro -macro_name [[lindex $staging 0] getName] -location [list $left_x $macro_y] -orientation MY
place_macro -macro_name [[lindex $staging 1] getName] -location [list $right_x $macro_y] -orientation R0
foreach inst $staging {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lane pins face the slice pin that each one feeds, on the same M4 track
# of the west or east edge
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} {
    continue
  }
  set slice_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dfu_slice"} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "[$bterm getName] reaches no slice pin directly"
  }
  set box [$slice_pin getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[um [$box xMin]] < $spine_centre} {
    set x 0
  } else {
    set x $die_width
  }
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

# Texel bus on M7 over the outer part of each slice, half on each side
set spine_left [expr {$west_x + $slice_width}]
set texel_west [list [expr {$spine_left - $texel_far}] [expr {$spine_left - $texel_near}]]
set texel_east [list [expr {$east_x + $texel_near}] [expr {$east_x + $texel_far}]]
foreach {group edge} {texel_in_* north texel_out_* south} {
  set ports [port_bits $group]
  set half [expr {([llength $ports] + 1) / 2}]
  place_port_group [lrange $ports 0 [expr {$half - 1}]] $edge {*}$texel_west M7
  place_port_group [lrange $ports $half end] $edge {*}$texel_east M7
}

# North edge on M5: configuration, resets and scan to the west of the
# staging macros, the clock over the spine, L2 to the east
set west_end [expr {$left_x - 2.0}]
set east_start [expr {$right_x + $macro_width + 2.0}]
place_port_group [port_bits scan_* axi_* cfg_* rst_n] north 2.0 $west_end M5
place_port_group [list clk] north [expr {$spine_centre - 0.5}] [expr {$spine_centre + 0.5}] M5
place_port_group [port_bits l2_*] north $east_start [expr {$die_width - 2.0}] M5

# ----------------------------------------------------------------------------
# Texel stages
# ----------------------------------------------------------------------------

# Each bit is a chain from texel_out back to texel_in: inverter, stage 2
# flop, inverter, stage 1 flop
proc texel_chain {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "texel_out_data\[$bit\]"] getNet]
  set chain {}
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "texel_in_data\[$bit\]"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $chain] == 4} {
      error "texel bit $bit is not a two-stage chain"
    }
    lappend chain $driver
    set input [$driver findITerm D]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  if {[llength $chain] != 4} {
    error "texel bit $bit is not a two-stage chain"
  }
  return $chain
}

# Rows inside a box as {y orientation origin low high}, in dbu
proc rows_in {x_low y_low x_high y_high} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    lappend found [list [$box yMin] [$row getOrient] [$box xMin] \
      [expr {max($x_low, [$box xMin])}] [expr {min($x_high, [$box xMax])}]]
  }
  return [lsort -integer -index 0 $found]
}

# Cells already in a row, as {low high} in dbu
proc occupied {y} {
  if {[dict exists $::occupied $y]} {
    return [dict get $::occupied $y]
  }
  return {}
}
proc is_free {x y width} {
  foreach span [occupied $y] {
    if {[lindex $span 0] < $x + $width + $::texel_reserve && [lindex $span 1] + $::texel_reserve > $x} {
      return 0
    }
  }
  return 1
}

# Stage 1 stands in the north band under the texel_in pins, and stage 2
# in the middle rows of the east-west channel.
# Each bit's flop and inverter sit on the column of its pins, so the bus
# crosses the slices straight down on M7. Placed freely, the flops and
# inverters filled the spine from the band to the south edge, and the
# texel wires crowded the crossbar's pins out of it.
# Both stages start on a row edge, so each gets exactly its rows whatever
# the slice height
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [expr {round($core_margin * $micron)}]
proc row_edge_above {y} {
  return [expr {$::row_origin + int(ceil(double($y - $::row_origin) / $::row_height)) * $::row_height}]
}
set stage_height [expr {$texel_stage_rows * $row_height}]
set band_bottom [row_edge_above [expr {round(($north_y + $slice_height + $macro_halo) * $micron)}]]
set channel_middle [expr {round(($south_y + $slice_height + $north_y) / 2 * $micron)}]
set channel_bottom [row_edge_above [expr {$channel_middle - $stage_height / 2}]]
set stage_rows [dict create \
  1 [list $band_bottom [expr {$band_bottom + $stage_height}]] \
  2 [list $channel_bottom [expr {$channel_bottom + $stage_height}]]]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[string match TAP* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Repair sizes the inverters up in place, so six free sites are kept
# beside each flop and inverter pair
set texel_reserve [expr {6 * $site_width}]

# Long texel wires
# Each bit's two long wires cross a slice, where no row can take a
# repeater, so repair would put its buffers in the spine and bring the
# wire back over the slice on M6. The inverters that drive them are sized
# here and their nets kept from repair.
set bits [llength [port_bits texel_out_data*]]
set driver_master [[ord::get_db] findMaster $texel_driver]
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [texel_chain $bit] out_inverter stage2 mid_inverter stage1
  foreach inverter [list $out_inverter $mid_inverter] {
    $inverter swapMaster $driver_master
    [[$inverter findITerm Y] getNet] setDoNotTouch 1
  }
}

set half [expr {([llength [port_bits texel_out_*]] + 1) / 2}]
foreach {first last x_low x_high} [list 0 [expr {$half - 1}] {*}$texel_west \
                                        $half [expr {$bits - 1}] {*}$texel_east] {
  foreach stage {1 2} {
    lassign [dict get $stage_rows $stage] y_low y_high
    set rows [rows_in [expr {round($x_low * $micron)}] $y_low [expr {round($x_high * $micron)}] $y_high]
    set columns [expr {int(ceil(double($last - $first + 1) / [llength $rows]))}]
    for {set bit $first} {$bit <= $last} {incr bit} {
      lassign [texel_chain $bit] out_inverter stage2 mid_inverter stage1
      set cells [expr {$stage == 1 ? [list $stage1 $mid_inverter] : [list $stage2 $out_inverter]}]
      set width 0
      foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
      }
      set index [expr {$bit - $first}]
      lassign [lindex $rows [expr {$index % [llength $rows]}]] y orientation origin row_low row_high
      # A row cut short by a staging macro's halo spreads its bits closer
      set pitch [expr {double($row_high - $row_low) / $columns}]
      set x [expr {$row_low + int(int($index / [llength $rows]) * $pitch)}]
      set x [expr {$origin + int(ceil(($x - $origin) / $site_width)) * $site_width}]
      while {![is_free $x $y $width]} {
        incr x $site_width
      }
      if {$x + $width > $row_high} {
        error "texel stage $stage of bit $bit does not fit its rows ([llength $rows] rows, $columns columns, width $width, row [expr {$row_high - $row_low}], y $y)"
      }
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      foreach inst $cells {
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Link buffers
# ----------------------------------------------------------------------------

# Each net from one slice's output to other slices' inputs gets strong
# drivers in the rows nearest the output pin and a receiver in the row
# nearest each input pin, all fixed. The slices drive these pins with a
# BUFx2, and some broadcast inputs load the net with up to 38 fF of the
# slice's own wire, so 2,610 slice pins failed slew in probe Q46. Left to
# placement, the repair's buffers gathered at the crossing of spine and
# channel, where global route overflowed by 33,930 (run R46).
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Nearest free place for a cell of the given width to a point, in dbu,
# as {x y orientation}
proc free_place {x y width} {
  set best {}
  set best_cost [expr {1 << 40}]
  set first_row [expr {$::row_origin + (($y - $::row_origin) / $::row_height) * $::row_height}]
  for {set step 0} {$step < 80} {incr step} {
    foreach row_y [lsort -unique [list [expr {$first_row - $step * $::row_height}] \
                                       [expr {$first_row + $step * $::row_height}]]] {
      set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
      if {$dy >= $best_cost || ![dict exists $::rows_by_y $row_y]} {
        continue
      }
      foreach segment [dict get $::rows_by_y $row_y] {
        lassign $segment low high orientation
        set start [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set start [expr {$low + (($start - $low) / $::site_width) * $::site_width}]
        for {set offset 0} {$dy + $offset < $best_cost && ($start - $offset >= $low || $start + $offset + $width <= $high)} \
            {incr offset $::site_width} {
          foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
            if {$candidate >= $low && $candidate + $width <= $high && [is_free $candidate $row_y $width]} {
              set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
              if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $candidate $row_y $orientation]
              }
            }
          }
        }
      }
    }
    if {$step * $::row_height > $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "no free place near [um $x] [um $y] um"
  }
  return $best
}

# The point just outside a slice, level with one of its pins
proc outside_pin {slice iterm} {
  set outline [$slice getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round($::macro_halo * $::micron) + 1}]
  set edges [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc place_link_buffer {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_place $x $y $width] x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
}

set links 0
set receivers 0
foreach slice [dict values $slices] {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "dfu_slice"} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      continue
    }
    # One driver for the loads on each side of the spine. A net to both
    # sides has its shortest tree through the crossing of spine and
    # channel, where every such tree met in run R52.
    lassign [outside_pin $slice $iterm] x y
    foreach side {west east} {
      set side_loads {}
      foreach load $loads {
        set box [$load getBBox]
        if {([um [expr {[$box xMin] + [$box xMax]}]] / 2 < $spine_centre) == ($side eq "west")} {
          lappend side_loads $load
        }
      }
      if {![llength $side_loads]} {
        continue
      }
      incr links
      set pins [lmap load $side_loads {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      set driver [insert_buffer -buffer_cell $link_driver -load_pins $pins \
        -location [list [um $x] [um $y]] -buffer_name link_driver -net_name link]
      place_link_buffer [sta::sta_to_db_inst $driver] $x $y
      foreach load $side_loads pin $pins {
        incr receivers
        lassign [outside_pin [$load getInst] $load] load_x load_y
        set receiver [insert_buffer -buffer_cell $link_receiver -load_pins [list $pin] \
          -location [list [um $load_x] [um $load_y]] -buffer_name link_receiver -net_name link_received]
        place_link_buffer [sta::sta_to_db_inst $receiver] $load_x $load_y
      }
    }
  }
}
puts "link buffers: $links drivers, $receivers receivers"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails and M5 straps feed the top's own rows. The M8 and M9 mesh covers
# the die and reaches the slices' M5 straps through via stacks, so M6 and
# M7 stay free for the wires that cross the slices. Cut pitches keep the
# upper vias apart as the kit's rules want.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The staging macros draw about 10 mA each. The mesh is aligned to them,
# so that an M9 pair stands over each macro and two M8 pairs cross it,
# which keeps the lateral M8 path to the bumps short. Offsets count to
# the centre of the first strap, which is VSS.
set mesh_pitch 21.6
set m8_offset [expr {fmod($macro_y + 2.0 - $core_margin, $mesh_pitch)}]
set m9_offset [expr {fmod($spine_centre - $mesh_pitch / 2 - 1.2 - $core_margin, $mesh_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells dfu_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

# Four M5 pairs over each staging macro. The core grid's 5.4 um pitch
# left one pair on each macro, and its M4 bars and that one strap
# dropped 44 mV in run X11.
define_pdn_grid -name staging -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M8} -cut_pitch 0.078

pdngen

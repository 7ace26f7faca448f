# ============================================================================
# eco_guides.tcl : route guides round the SRAMs for the nets that cross one
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

# The slice routes signals on M2 to M5, and its SRAMs block M1 to M4 over
# the whole macro, with M4 supply pins from edge to edge. The pins face
# two channels (floorplan.tcl), so a net that joins a pin in one channel
# to a pin in the other, or to logic beyond the cluster, cannot cross the
# cluster on a horizontal layer. The global route, which overflows there
# (R56: 431), still sends some such nets across an SRAM on M2 or M4, and
# the detailed router then leaves their wires on the SRAM's obstruction
# or its supply pins. In E56 and E63 net14666 lay on a VDD and a VSS pin
# of the way 1 data SRAM, and VDD and VSS were one net in the slice's GDS:
# the top's VDD to VSS short in LVS.
#
# This step runs after a round's repair and global route, on
# ${ECO_STAGE}_1_eco_grt. Each signal net with a guide on M1 to M4 that
# reaches more than one gcell into an SRAM gets new guides, and its wires
# are taken out, so that the round's detailed route routes it on them:
#
# - at an SRAM pin, M4 from the pin out to the first two gcells of the
#   channel it faces, then M3 and M5 down that channel, two gcells wide,
#   to the trunk;
# - at a cell or port pin, every layer from the pin's up to M5 in its
#   gcell, then M3 and M5 up or down its column to the trunk (M5 alone
#   where the column lies over an SRAM);
# - the trunk, M2 and M4 along the two gcell rows below the cluster, from
#   the westmost branch to the eastmost, with every layer from M2 to M5 at
#   each branch.
#
# None of these guides lies on M1 to M4 over an SRAM. A net the scheme
# does not fit (a pin on an SRAM's north or south edge, or a branch whose
# column lies over an SRAM) is an error.
set stage $::env(ECO_STAGE)
read_db $out/${stage}_1_eco_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

# Index of the gcell that holds a coordinate
proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}
proc column_of {x} { return [cell_index $::grid_x $x] }
proc row_of {y} { return [cell_index $::grid_y $y] }

set macros {}
set cluster_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set bottom [[$inst getBBox] yMin]
    if {$cluster_bottom eq "" || $bottom < $cluster_bottom} {
      set cluster_bottom $bottom
    }
  }
}
if {[llength $macros] == 0} {
  error "no SRAM in the block"
}
# The trunk's two rows lie wholly below the lowest SRAM
set trunk_high [expr {[row_of $cluster_bottom] - 1}]
set trunk_low [expr {$trunk_high - 1}]
set blocked_layers {M1 M2 M3 M4}

# True if a gcell box on a blocked layer reaches more than one gcell into
# an SRAM
set margin [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
proc inside_macro {box} {
  foreach inst $::macros {
    set m [$inst getBBox]
    if {max([$box xMin], [$m xMin] + $::margin) < min([$box xMax], [$m xMax] - $::margin)
        && max([$box yMin], [$m yMin] + $::margin) < min([$box yMax], [$m yMax] - $::margin)} {
      return 1
    }
  }
  return 0
}
# True if a column, between two rows, lies over an SRAM
proc column_blocked {column row_a row_b} {
  set x0 [lindex $::grid_x $column]
  set x1 [lindex $::grid_x [expr {$column + 1}]]
  set y0 [lindex $::grid_y [expr {min($row_a, $row_b)}]]
  set y1 [lindex $::grid_y [expr {max($row_a, $row_b) + 1}]]
  foreach inst $::macros {
    set m [$inst getBBox]
    if {max($x0, [$m xMin]) < min($x1, [$m xMax]) && max($y0, [$m yMin]) < min($y1, [$m yMax])} {
      return 1
    }
  }
  return 0
}

# Guides of one net, collected as {layer via_layer c0 r0 c1 r1 term}
proc add_guide {layer via_layer c0 r0 c1 r1 {term 0}} {
  lappend ::guides [list $layer $via_layer [expr {min($c0, $c1)}] [expr {min($r0, $r1)}] \
                      [expr {max($c0, $c1)}] [expr {max($r0, $r1)}] $term]
}
# Every layer from low to high in one gcell, with its vias
proc add_stack {low high column row {term 0}} {
  set names {M1 M2 M3 M4 M5}
  for {set i [lsearch $names $low]} {$i <= [lsearch $names $high]} {incr i} {
    set layer [lindex $names $i]
    set upper [lindex $names [expr {min($i + 1, [lsearch $names $high])}]]
    add_guide $layer $upper $column $row $column $row [expr {$term && $layer eq $low}]
  }
}
# A vertical run on M3 and M5, or on M5 alone over an SRAM
proc add_vertical {column row_a row_b} {
  if {$row_a == $row_b} {
    return
  }
  if {![column_blocked $column $row_a $row_b]} {
    add_guide M3 M3 $column $row_a $column $row_b
  }
  add_guide M5 M5 $column $row_a $column $row_b
}

set log [open $out/reports/${stage}_eco_guides.txt w]
puts $log [format "%-44s %5s %8s %s" net pins "guides" branches]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set crossing 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in $blocked_layers && [inside_macro [$guide getBox]]} {
      set crossing 1
      break
    }
  }
  if {!$crossing} {
    continue
  }
  set guides {}
  set branch_columns {}
  set branches {}
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [row_of $center_y]
    if {[[$inst getMaster] isBlock]} {
      set m [$inst getBBox]
      set pin_layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set pin_layer [[$shape getTechLayer] getName]
        }
      }
      if {$pin_layer ne "M4"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on $pin_layer, not on M4"
      }
      if {[$box xMin] <= [$m xMin] + $margin && [$box xMax] < ([$m xMin] + [$m xMax]) / 2} {
        set access [expr {[column_of [$m xMin]] - 1}]
        set second [expr {$access - 1}]
      } elseif {[$box xMax] >= [$m xMax] - $margin && [$box xMin] > ([$m xMin] + [$m xMax]) / 2} {
        set access [expr {[column_of [$m xMax]] + 1}]
        set second [expr {$access + 1}]
      } else {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on an SRAM's east or west edge"
      }
      add_guide M4 M4 [column_of [$box xMin]] $row [column_of [$box xMax]] $row 1
      add_guide M4 M4 $second $row [column_of $center_x] $row
      add_stack M3 M5 $access $row
      add_stack M3 M5 $second $row
      foreach column [list $access $second] {
        if {[column_blocked $column $row $trunk_high]} {
          error "channel column $column of [$inst getName] lies over an SRAM"
        }
        add_vertical $column $row $trunk_low
      }
      lappend branch_columns $access $second
      lappend branches "[$inst getName]:[[$iterm getMTerm] getName]"
    } else {
      set pin_layer M1
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL"} {
            set pin_layer [[$shape getTechLayer] getName]
          }
        }
      }
      set column [column_of $center_x]
      add_stack $pin_layer M5 $column $row 1
      if {$row > $trunk_high} {
        if {[column_blocked $column $row $trunk_high]} {
          error "column of [$inst getName] lies over an SRAM"
        }
        add_vertical $column $row $trunk_high
      } elseif {$row < $trunk_low} {
        add_vertical $column $row $trunk_low
      }
      lappend branch_columns $column
      lappend branches "[$inst getName]:[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    error "net [$net getName] crosses an SRAM and has port [$bterm getName], which this step does not route"
  }
  set west [tcl::mathfunc::min {*}$branch_columns]
  set east [tcl::mathfunc::max {*}$branch_columns]
  add_guide M2 M2 $west $trunk_low $east $trunk_high
  add_guide M4 M4 $west $trunk_low $east $trunk_high
  foreach column [lsort -unique -integer $branch_columns] {
    foreach row [list $trunk_low $trunk_high] {
      add_stack M2 M5 $column $row
    }
  }

  # Replace the net's guides and take out its wires
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer c0 r0 c1 r1 term
    set rect [odb::new_Rect [lindex $grid_x $c0] [lindex $grid_y $r0] \
                [lindex $grid_x [expr {$c1 + 1}]] [lindex $grid_y [expr {$r1 + 1}]]]
    if {$layer in $blocked_layers && !$term && [inside_macro $rect]} {
      error "a new guide of [$net getName] on $layer lies over an SRAM"
    }
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
    if {$term} {
      $made setIsConnectedToTerm 1
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr moved
  puts $log [format "%-44s %5d %8d %s" [$net getName] $pins [llength $guides] [join $branches " "]]
}
puts $log "nets given guides round the SRAMs: $moved"
close $log
save_stage ${stage}_1_eco_grt

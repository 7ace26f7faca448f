# ============================================================================
# pins.tcl : port groups spread along die edges
# ============================================================================

# Port bits whose names match any of the patterns, by bus name and bit
proc port_bits {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        lappend found [list [regsub {\[[0-9]+\]$} $name ""] $bit $name]
        break
      }
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Spread ports evenly over a segment of one die edge, on free tracks of the
# layer. The segment runs from 'from' to 'to' um, counted from the south or
# west end of the edge.
proc place_port_group {ports edge from to layer} {
  if {![llength $ports]} {
    error "place_port_group: no ports for the $edge edge"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set length 0.240
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $micron}]

  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low [expr {round($from * $micron)}]
  set high [expr {round($to * $micron)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {[llength $usable] < 2 * $count} {
    error "place_port_group: $count ports need [expr {2 * $count}] tracks on $layer, the $edge segment has [llength $usable]"
  }

  set step [expr {double([llength $usable]) / $count}]
  set index 0
  foreach port $ports {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    set along [expr {double($track) / $micron}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list $length $width] }
      east  { set location [list [expr {double([$die xMax]) / $micron}] $along]; set size [list $length $width] }
      south { set location [list $along 0]; set size [list $width $length] }
      north { set location [list $along [expr {double([$die yMax]) / $micron}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
